module lpm_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        available,
  output logic        cmd_start,
  output logic [2:0]  cmd_op,
  output logic [1:0]  cmd_domain,
  output logic [31:0] cmd_prefix,
  output logic [5:0]  cmd_length,
  output logic [25:0] cmd_result,
  input  logic [3:0]  dom_busy,
  input  logic [3:0]  dom_done,
  input  logic [2:0]  dom_code [4],
  input  logic [7:0]  route_count [4],
  input  logic [31:0] lost_prefix,
  input  logic [5:0]  lost_length,
  input  logic [1:0]  lost_domain,
  input  logic        lost_any,
  output logic        inject_arm,
  output logic [2:0]  inject_mem,
  output logic        inject_copy,
  output logic [7:0]  inject_addr,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  output logic        inject_double,
  output logic [1:0]  inject_domain,
  input  logic        inject_armed,
  input  logic [7:0]  store_corrected [4],
  input  logic [7:0]  store_uncorrectable [4],
  input  logic [3:0]  sts_active,
  input  logic [3:0]  sts_ready,
  output logic [3:0]  sts_clear,
  input  logic [3:0]  sts_err_valid,
  input  logic [3:0]  sts_err_double,
  input  logic [2:0]  sts_err_mem [4],
  input  logic [3:0]  sts_err_copy,
  input  logic [7:0]  sts_err_addr [4],
  input  logic [7:0]  sts_cnt_single [4],
  input  logic [7:0]  sts_cnt_double [4],
  output logic        bist_start,
  input  logic        bist_starting,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_domain,
  input  logic        bist_fail_store
);

  // word addresses (byte offset / 4)
  localparam logic [9:0] WORD_CMD = 10'h002;
  localparam logic [9:0] WORD_CMD_PREFIX = 10'h003;
  localparam logic [9:0] WORD_CMD_LENGTH = 10'h004;
  localparam logic [9:0] WORD_CMD_RESULT = 10'h005;
  localparam logic [9:0] WORD_CMD_STATUS = 10'h006;
  localparam logic [9:0] WORD_LOST_PREFIX = 10'h007;
  localparam logic [9:0] WORD_LOST_INFO = 10'h008;
  localparam logic [9:0] WORD_INJECT = 10'h009;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h01C;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h01D;

  // DOM_* of domain d sit at words 12 + 4d to 15 + 4d
  localparam logic [2:0] DOM_GROUP_FIRST = 3'd3;

  logic [2:0]  written_op;
  logic [1:0]  written_domain;
  logic        commands_allowed;
  logic        command_legal;
  logic        dom_group;
  logic [1:0]  dom_select;
  logic [15:0] dom_status [4];
  logic [26:0] inject_fields;
  logic        write_access;

  assign written_op = access_wdata[2:0];
  assign written_domain = access_wdata[5:4];

  // the engine drops a command that meets bist_request, so refuse it here
  assign commands_allowed = &sts_ready && !bist_running && !bist_starting;
  assign command_legal = written_op != 3'd0 && written_op <= 3'd5 && commands_allowed && !dom_busy[written_domain];

  assign dom_group = access_addr[9:5] == '0 && access_addr[4:2] >= DOM_GROUP_FIRST && access_addr[4:2] <= 3'd6;
  assign dom_select = 2'(access_addr[4:2] - DOM_GROUP_FIRST);

  always_comb begin
    for (int d = 0; d < 4; d++)
      dom_status[d] = {route_count[d], 1'b0, dom_code[d], dom_done[d], dom_busy[d], sts_ready[d], sts_active[d]};
  end

  assign {inject_domain, inject_double, inject_bit_b, inject_bit_a, inject_addr, inject_copy, inject_mem} = inject_fields;

  // read data and refusals
  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    if (dom_group) begin
      unique case (access_addr[1:0])
        2'd0: access_rdata = {16'b0, dom_status[dom_select]};
        2'd1: access_rdata = {18'b0, sts_err_addr[dom_select], sts_err_copy[dom_select], sts_err_mem[dom_select],
                              sts_err_double[dom_select], sts_err_valid[dom_select]};
        2'd2: access_rdata = {16'b0, sts_cnt_double[dom_select], sts_cnt_single[dom_select]};
        2'd3: access_rdata = {16'b0, store_uncorrectable[dom_select], store_corrected[dom_select]};
      endcase
    end else begin
      case (access_addr)
        WORD_CMD: access_error = access_write && !command_legal;
        WORD_CMD_PREFIX: access_rdata = cmd_prefix;
        WORD_CMD_LENGTH: access_rdata = {26'b0, cmd_length};
        WORD_CMD_RESULT: access_rdata = {6'b0, cmd_result};
        WORD_CMD_STATUS: access_rdata = {14'b0, cmd_domain, dom_status[cmd_domain]};
        WORD_LOST_PREFIX: access_rdata = lost_prefix;
        WORD_LOST_INFO: access_rdata = {lost_any, 21'b0, lost_domain, 2'b0, lost_length};
        WORD_INJECT: access_rdata = {4'b0, inject_fields[26:25], inject_armed, inject_fields[24:0]};
        WORD_BIST_CTRL: ;
        WORD_BIST_STATUS: access_rdata = {23'b0, bist_fail_store, bist_fail_domain, 1'b0, bist_fail, bist_done, bist_running};
        default: access_error = 1'b1;
      endcase
    end
  end

  assign write_access = access && access_write;

  // command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_op <= '0;
      cmd_domain <= '0;
    end else begin
      cmd_start <= write_access && access_addr == WORD_CMD && command_legal;
      if (write_access && access_addr == WORD_CMD && command_legal) begin
        cmd_op <= written_op;
        cmd_domain <= written_domain;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_prefix <= '0;
      cmd_length <= '0;
      cmd_result <= '0;
    end else if (write_access) begin
      if (access_addr == WORD_CMD_PREFIX)
        cmd_prefix <= access_wdata;
      if (access_addr == WORD_CMD_LENGTH)
        cmd_length <= access_wdata[5:0];
      if (access_addr == WORD_CMD_RESULT)
        cmd_result <= access_wdata[25:0];
    end
  end

  // error injection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_fields <= '0;
    end else begin
      inject_arm <= write_access && access_addr == WORD_INJECT && access_wdata[25];
      if (write_access && access_addr == WORD_INJECT)
        inject_fields <= {access_wdata[27:26], access_wdata[24:0]};
    end
  end

  // error record clear and BIST start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_clear <= '0;
      bist_start <= 1'b0;
    end else begin
      for (int d = 0; d < 4; d++)
        sts_clear[d] <= write_access && dom_group && access_addr[1:0] == 2'd1 && dom_select == 2'(d);
      bist_start <= write_access && access_addr == WORD_BIST_CTRL && access_wdata[0];
    end
  end

  // registered for the APB side synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      available <= 1'b0;
    else
      available <= commands_allowed;
  end

endmodule
