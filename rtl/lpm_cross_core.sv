module lpm_cross_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_out_of_reset,
  output logic        core_out_of_reset,
  input  logic        request,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        access,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic request_seen;
  logic apb_up;

  lpm_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // An APB reset reaches this side only through the synchronizer, so it
  // clears the acknowledge synchronously and never through a reset pin.
  lpm_sync u_apb_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_out_of_reset),
    .q    (apb_up)
  );

  // reset indication for the APB side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_out_of_reset <= 1'b0;
    else
      core_out_of_reset <= 1'b1;
  end

  // four-phase handshake
  assign access = request_seen && apb_up && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen && apb_up;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

endmodule
