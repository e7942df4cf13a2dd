`timescale 1ns/1ps

module lpm_top_scan_tb;
  localparam int CHAINS = 20;

  logic scan_clock = 0;
  logic rst_core_n = 1;
  logic presetn = 1;
  logic test_mode = 1;
  logic test_scan_en = 1;
  logic [CHAINS-1:0] test_scan_in = '0;
  wire [CHAINS-1:0] test_scan_out;

  // The functional clocks are held low, so every flop must shift on scan_clk through the clock
  // muxes. Functional inputs are left open (X), since shift must not depend on them.
  lpm_top dut (
    .clk_core(1'b0),
    .pclk(1'b0),
    .scan_clk(scan_clock),
    .rst_core_n,
    .presetn,
    .test_mode,
    .test_scan_en,
    .test_scan_in,
    .test_scan_out,
    .test_mbist_start(1'b0)
  );

  `include "scan_shift.svh"

  initial begin
    read_chains();
    make_streams();
    shift_and_compare();
    if (errors != 0)
      $fatal(1, "scan shift: %0d bits wrong", errors);
    $display("BENCH PASS");
    $finish;
  end
endmodule
