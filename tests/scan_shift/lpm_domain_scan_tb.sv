`timescale 1ns/1ps

module lpm_domain_scan_tb;
  localparam int CHAINS = 4;

  logic scan_clock = 0;
  logic rst_n = 1;
  logic test_mode = 1;
  logic test_scan_en = 1;
  logic [CHAINS-1:0] test_scan_in = '0;
  wire [CHAINS-1:0] test_scan_out;

  // functional inputs are left open (X), since shift must not depend on them
  lpm_domain dut (
    .clk(scan_clock),
    .rst_n,
    .test_mode,
    .test_scan_en,
    .test_scan_in,
    .test_scan_out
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
