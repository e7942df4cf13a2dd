module lpm_update_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic [2:0]  cmd_op,
  input  logic [1:0]  cmd_domain,
  input  logic [31:0] cmd_prefix,
  input  logic [5:0]  cmd_length,
  input  logic [25:0] cmd_result,
  output logic [3:0]  dom_busy,
  output logic [3:0]  dom_done,
  output logic [2:0]  dom_code [4],
  output logic [7:0]  route_count [4],
  output logic [31:0] lost_prefix,
  output logic [5:0]  lost_length,
  output logic [1:0]  lost_domain,
  output logic        lost_any,

  input  logic        inject_arm,
  input  logic [2:0]  inject_mem,
  input  logic        inject_copy,
  input  logic [7:0]  inject_addr,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  input  logic        inject_double,
  input  logic [1:0]  inject_domain,
  output logic        inject_armed,
  output logic [7:0]  store_corrected [4],
  output logic [7:0]  store_uncorrectable [4],

  input  logic        bist_request,
  output logic        engine_idle,

  output logic [3:0]  store_enable,
  output logic [3:0]  store_write,
  output logic [3:0]  store_read,
  output logic [7:0]  store_addr [4],
  output logic [63:0] store_wdata [4],
  input  logic [63:0] store_rdata [4],

  output logic [3:0]  upd_valid,
  input  logic [3:0]  upd_ready,
  output logic [3:0]  upd_flip,
  output logic [2:0]  upd_mem [4],
  output logic [3:0]  upd_copy,
  output logic [7:0]  upd_addr [4],
  output logic [63:0] upd_data [4],
  input  logic [3:0]  sts_active,
  input  logic [3:0]  sts_drained
);

  logic [2:0]  armed_mem;
  logic        armed_copy;
  logic [7:0]  armed_addr;
  logic [5:0]  armed_first;
  logic [5:0]  armed_second;
  logic        armed_double;
  logic [1:0]  armed_domain;
  logic [63:0] inject_mask;
  logic [3:0]  inject_used;
  logic [3:0]  lost;
  logic [28:0] lost_key [4];
  logic [1:0]  lost_pick;
  logic [23:0] lost_address;
  logic        bist_previous;
  logic        bist_end;

  // fault injection, held from the arming pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inject_armed <= 1'b0;
    else if (inject_arm)
      inject_armed <= 1'b1;
    else if (inject_used != 4'd0)
      inject_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      armed_mem <= inject_mem;
      armed_copy <= inject_copy;
      armed_addr <= inject_addr;
      armed_first <= inject_bit_a;
      armed_second <= inject_bit_b;
      armed_double <= inject_double;
      armed_domain <= inject_domain;
    end
  end

  always_comb begin
    inject_mask = 64'd0;
    inject_mask[armed_first] = 1'b1;
    if (armed_double)
      inject_mask[armed_second] = 1'b1;
  end

  // route stores are overwritten by BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_previous <= 1'b0;
    else
      bist_previous <= bist_request;
  end

  assign bist_end = bist_previous && !bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_idle <= 1'b0;
    else
      engine_idle <= bist_request && dom_busy == 4'd0;
  end

  // one channel per domain
  for (genvar d = 0; d < 4; d++) begin : g_channel
    lpm_update_channel u_channel (
      .clk                (clk),
      .rst_n              (rst_n),
      .start              (cmd_start && cmd_domain == 2'(d)),
      .op                 (cmd_op),
      .prefix             (cmd_prefix),
      .length             (cmd_length),
      .result             (cmd_result),
      .busy               (dom_busy[d]),
      .done               (dom_done[d]),
      .code               (dom_code[d]),
      .route_count        (route_count[d]),
      .bist_request       (bist_request),
      .bist_end           (bist_end),
      .inject_enable      (inject_armed && armed_domain == 2'(d)),
      .inject_mem         (armed_mem),
      .inject_copy        (armed_copy),
      .inject_addr        (armed_addr),
      .inject_mask        (inject_mask),
      .inject_used        (inject_used[d]),
      .lost               (lost[d]),
      .lost_key           (lost_key[d]),
      .corrected_count    (store_corrected[d]),
      .uncorrectable_count(store_uncorrectable[d]),
      .store_enable       (store_enable[d]),
      .store_write        (store_write[d]),
      .store_read         (store_read[d]),
      .store_addr         (store_addr[d]),
      .store_wdata        (store_wdata[d]),
      .store_rdata        (store_rdata[d]),
      .upd_valid          (upd_valid[d]),
      .upd_ready          (upd_ready[d]),
      .upd_flip           (upd_flip[d]),
      .upd_mem            (upd_mem[d]),
      .upd_copy           (upd_copy[d]),
      .upd_addr           (upd_addr[d]),
      .upd_data           (upd_data[d]),
      .sts_active         (sts_active[d]),
      .sts_drained        (sts_drained[d])
    );
  end

  // last lost route, lowest domain first
  always_comb begin
    lost_pick = 2'd3;
    for (int d = 2; d >= 0; d--) begin
      if (lost[d])
        lost_pick = 2'(d);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_any <= 1'b0;
      lost_address <= 24'd0;
      lost_length <= 6'd0;
      lost_domain <= 2'd0;
    end else if (lost != 4'd0) begin
      lost_any <= 1'b1;
      lost_address <= lost_key[lost_pick][23:0];
      lost_length <= {1'b0, lost_key[lost_pick][28:24]} + 6'd8;
      lost_domain <= lost_pick;
    end
  end

  assign lost_prefix = {lost_any ? 8'd10 : 8'd0, lost_address};

endmodule
