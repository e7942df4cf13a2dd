`timescale 1ns/1ps

module lpm_top_reset_tb;
  localparam real CORE_PERIOD = 6.667;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int WATCH_CYCLES = 400;

  // controls are idle and every data input stays unknown
  `include "../netlist/lpm_top_ports.svh"

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int unknown = 0;

  `define CHECK(signal) \
    if ($isunknown(signal)) begin \
      if (unknown < 20) $display("%s is %b %s", `"signal`", signal, when); \
      unknown++; \
    end

  // Left out: rsp*_data, valid only with rsp*_valid, apb_prdata, valid only with apb_pready, and
  // test_scan_out, which is scan data and may come from a data register that has no reset.
  task automatic check_outputs(string when);
    `CHECK(req_ready)
    `CHECK(rsp_valid)
    `CHECK(apb_pready)
    `CHECK(apb_pslverr)
    `CHECK(test_mbist_done)
    `CHECK(test_mbist_fail)
  endtask

  initial begin
    #RESET_LENGTH;
    check_outputs("at the end of reset");
    rst_core_n = 1;
    presetn = 1;

    // through the partitions' table clear, which ends with every port ready
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_outputs($sformatf("%0d core cycles after reset", cycle));
    end
    if (unknown != 0)
      $fatal(1, "%0d unknown outputs after reset", unknown);
    if (req_ready !== '1)
      $fatal(1, "req*_ready is %b %0d cycles after reset", req_ready, WATCH_CYCLES);
    $display("outputs known from the end of an %0.0f ns reset through %0d core cycles",
             RESET_LENGTH, WATCH_CYCLES);
    $display("BENCH PASS");
    $finish;
  end
endmodule
