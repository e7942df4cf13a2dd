`timescale 1ns/1ps

module lpm_domain_reset_tb;
  localparam real PERIOD = 6.667;
  localparam real RESET_LENGTH = 80.0;
  localparam int WATCH_CYCLES = 300;

  // controls are idle and every data input stays unknown
  `include "../netlist/lpm_domain_ports.svh"

  always #(PERIOD / 2) clk = ~clk;

  int unknown = 0;

  `define CHECK(signal) \
    if ($isunknown(signal)) begin \
      if (unknown < 20) $display("%s is %b %s", `"signal`", signal, when); \
      unknown++; \
    end

  // Left out: rsp*_data, valid only with rsp*_valid, and test_scan_out, which is scan data and
  // may come from a data register that has no reset.
  task automatic check_outputs(string when);
    `CHECK(req_ready)
    `CHECK(rsp_valid)
    `CHECK(upd_ready)
    `CHECK(sts_active)
    `CHECK(sts_drained)
    `CHECK(sts_ready)
    `CHECK(sts_err_valid)
    `CHECK(sts_err_double)
    `CHECK(sts_err_mem)
    `CHECK(sts_err_copy)
    `CHECK(sts_err_addr)
    `CHECK(sts_cnt_single)
    `CHECK(sts_cnt_double)
    `CHECK(bist_done)
    `CHECK(bist_fail)
  endtask

  initial begin
    #RESET_LENGTH;
    check_outputs("at the end of reset");
    rst_n = 1;

    // through the table clear, which ends with sts_ready
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("%0d cycles after reset", cycle));
    end
    if (unknown != 0)
      $fatal(1, "%0d unknown outputs after reset", unknown);
    if (sts_ready !== 1'b1)
      $fatal(1, "sts_ready is %b %0d cycles after reset", sts_ready, WATCH_CYCLES);
    $display("outputs known from the end of an %0.0f ns reset through %0d cycles", RESET_LENGTH,
             WATCH_CYCLES);
    $display("BENCH PASS");
    $finish;
  end
endmodule
