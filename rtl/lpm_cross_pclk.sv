module lpm_cross_pclk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_out_of_reset,
  output logic        apb_out_of_reset,
  input  logic        core_flag_available,
  input  logic        access,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        finish,
  output logic        finish_error,
  output logic [31:0] finish_rdata,
  output logic        core_up,
  output logic        core_available,
  output logic        request,
  output logic [9:0]  command_addr,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic acknowledge_seen;
  logic launch;

  // core status
  lpm_sync u_core_up_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_out_of_reset),
    .q    (core_up)
  );

  lpm_sync u_available_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_flag_available),
    .q    (core_available)
  );

  lpm_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // reset indication for the core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      apb_out_of_reset <= 1'b0;
    else
      apb_out_of_reset <= 1'b1;
  end

  // four-phase handshake
  assign launch = access && core_up && !request && !acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else if (!core_up)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      command_addr <= access_addr;
      command_write <= access_write;
      command_wdata <= access_wdata;
    end
  end

  // a core in reset ends the access at once with an error
  assign finish = access && (!core_up || (request && acknowledge_seen));
  assign finish_error = !core_up || response_error;
  assign finish_rdata = core_up ? response_rdata : '0;

endmodule
