module lpm_apb_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cross_access,
  output logic [9:0]  cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_finish,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,
  input  logic        core_up,
  input  logic        core_available
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  logic [1:0]  settle;
  logic        pending;
  logic        local_register;
  logic        local_access;
  logic [31:0] local_rdata;

  // transfers wait after reset until the core status synchronizers have filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[0], 1'b1};
  end

  // ID and STATUS are answered here, everything else crosses
  assign pending = apb_psel && apb_penable && !apb_pready && settle[1];
  assign local_register = apb_paddr[11:3] == '0;
  assign local_access = pending && local_register;
  assign local_rdata = apb_paddr[2] ? {30'b0, core_up, core_available} : ID_VALUE;

  assign cross_access = pending && !local_register;
  assign cross_addr = apb_paddr[11:2];
  assign cross_write = apb_pwrite;
  assign cross_wdata = apb_pwdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= local_access || cross_finish;
      if (local_access) begin
        apb_pslverr <= 1'b0;
        apb_prdata <= local_rdata;
      end else if (cross_finish) begin
        apb_pslverr <= cross_error;
        apb_prdata <= cross_rdata;
      end
    end
  end

endmodule
