`timescale 1ns/1ps

// A flop behind buffers and a clock gate must still capture the value from before the edge. The
// netlist benches rely on this once the clock tree is built, and some simulators fail it with the
// kit's zero-delay models.
module clock_tree_tb;
  logic clock = 0;
  logic data = 0;
  wire launch, capture, branch1, branch2, gated, leaf;

  sg13g2_sdfrbpq_1 u_launch (.Q(launch), .CLK(clock), .RESET_B(1'b1), .D(data), .SCD(1'b0),
                             .SCE(1'b0));
  sg13g2_buf_1 u_buffer1 (.A(clock), .X(branch1));
  sg13g2_buf_1 u_buffer2 (.A(branch1), .X(branch2));
  sg13g2_slgcp_1 u_gate (.GATE(1'b1), .SCE(1'b0), .CLK(branch2), .GCLK(gated));
  sg13g2_buf_1 u_buffer3 (.A(gated), .X(leaf));
  sg13g2_sdfrbpq_1 u_capture (.Q(capture), .CLK(leaf), .RESET_B(1'b1), .D(launch), .SCD(1'b0),
                              .SCE(1'b0));

  task automatic pulse();
    #10 clock = 1;
    #10 clock = 0;
  endtask

  initial begin
    pulse();
    pulse();
    data = 1;
    pulse();
    if (launch !== 1'b1 || capture !== 1'b0)
      $fatal(1, "after the edge the launching flop holds %b and the capturing flop %b, expected 1 and 0",
             launch, capture);
    pulse();
    if (capture !== 1'b1)
      $fatal(1, "the capturing flop holds %b a cycle later, expected 1", capture);
    $display("BENCH PASS");
    $finish;
  end
endmodule
