`timescale 1ns/1ps

module lpm_top_bist_tb;
  localparam real CORE_PERIOD = 6.667;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int CLEAR_CYCLES = 400;
  localparam int BIST_SCAN_CYCLES = 5000;

  `include "../netlist/lpm_top_ports.svh"

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // +stuck=domain or +stuck=store holds one read data bit at 0, in the result memory of
  // partition 1 or in route store 2, which the March test must find
  string stuck;
  initial
    if ($value$plusargs("stuck=%s", stuck)) begin
      if (stuck == "domain")
        force dut.u_domain1.\u_result.g_wide.u_macro .A_DOUT[5] = 1'b0;
      else if (stuck == "store")
        force dut.\u_store2.g_wide.u_macro .A_DOUT[40] = 1'b0;
      else
        $fatal(1, "+stuck=%s names no memory", stuck);
    end

  int cycles;

  initial begin
    foreach (req_data[port])
      req_data[port] = '0;
    {apb_paddr, apb_pwdata} = '0;
    test_scan_in = '0;
    #80;
    rst_core_n = 1;
    presetn = 1;

    for (cycles = 0; req_ready !== '1; cycles++) begin
      if (cycles == CLEAR_CYCLES)
        $fatal(1, "req*_ready %b, not all high within %0d cycles", req_ready, CLEAR_CYCLES);
      @(posedge clk_core);
    end

    // a rising edge of the start, held high as a tester would
    @(negedge scan_clk) test_mbist_start = 1;
    for (cycles = 0; test_mbist_done !== 1'b1; cycles++) begin
      if (cycles == BIST_SCAN_CYCLES)
        $fatal(1, "test_mbist_done not high within %0d scan_clk cycles", BIST_SCAN_CYCLES);
      @(posedge scan_clk);
    end
    @(negedge scan_clk);
    $display("test_mbist_done after %0d scan_clk cycles, test_mbist_fail is %b", cycles,
             test_mbist_fail);
    if (test_mbist_fail !== 1'b0)
      $fatal(1, "memory BIST failed");
    test_mbist_start = 0;
    $display("BENCH PASS");
    $finish;
  end
endmodule
