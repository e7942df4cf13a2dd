module lpm_test_interface (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mbist_start,
  output logic start_level,
  input  logic bist_done,
  input  logic bist_fail,
  output logic test_mbist_done,
  output logic test_mbist_fail
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_level <= 1'b0;
    else
      start_level <= test_mbist_start;
  end

  lpm_sync u_done_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_done),
    .q    (test_mbist_done)
  );

  lpm_sync u_fail_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_fail),
    .q    (test_mbist_fail)
  );

endmodule
