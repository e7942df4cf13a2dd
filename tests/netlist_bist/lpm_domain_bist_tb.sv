`timescale 1ns/1ps

module lpm_domain_bist_tb;
  localparam real PERIOD = 6.667;
  localparam int CLEAR_CYCLES = 300;
  localparam int BIST_CYCLES = 20000;

  `include "../netlist/lpm_domain_ports.svh"

  always #(PERIOD / 2) clk = ~clk;

  // +stuck holds one read data bit of the level-3 memory at 0, which the March test must find
  initial
    if ($test$plusargs("stuck"))
      force dut.\u_level3.g_wide.u_macro .A_DOUT[17] = 1'b0;

  int cycles;

  task automatic wait_for_ready();
    for (cycles = 0; sts_ready !== 1'b1; cycles++) begin
      if (cycles == CLEAR_CYCLES)
        $fatal(1, "sts_ready not high within %0d cycles", CLEAR_CYCLES);
      @(posedge clk);
    end
  endtask

  initial begin
    foreach (req_data[port])
      req_data[port] = '0;
    {upd_flip, upd_copy, upd_mem, upd_addr, upd_data} = '0;
    test_scan_in = '0;
    #80 rst_n = 1;
    wait_for_ready();

    @(negedge clk) bist_start = 1;
    @(negedge clk) bist_start = 0;
    if (bist_done !== 1'b0 || sts_ready !== 1'b0)
      $fatal(1, "bist_done %b and sts_ready %b a cycle after bist_start", bist_done, sts_ready);

    for (cycles = 0; bist_done !== 1'b1; cycles++) begin
      if (cycles == BIST_CYCLES)
        $fatal(1, "bist_done not high within %0d cycles", BIST_CYCLES);
      @(posedge clk);
    end
    @(negedge clk);
    $display("bist_done after %0d cycles, bist_fail is %b", cycles, bist_fail);
    if (bist_fail !== 1'b0)
      $fatal(1, "memory BIST failed");

    // the tables are cleared again after the test
    wait_for_ready();
    $display("BENCH PASS");
    $finish;
  end
endmodule
