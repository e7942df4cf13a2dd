module lpm_update_sender (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic        push_flip,
  input  logic [2:0]  push_mem,
  input  logic [7:0]  push_addr,
  input  logic [56:0] push_data,
  output logic        space,
  output logic        idle,
  input  logic        copy,

  input  logic        inject_enable,
  input  logic [2:0]  inject_mem,
  input  logic        inject_copy,
  input  logic [7:0]  inject_addr,
  input  logic [63:0] inject_mask,
  output logic        inject_used,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic        upd_flip,
  output logic [2:0]  upd_mem,
  output logic        upd_copy,
  output logic [7:0]  upd_addr,
  output logic [63:0] upd_data
);

  localparam logic [2:0] MEM_ROOT = 3'd0;
  localparam logic [2:0] MEM_RESULT = 3'd5;

  logic [1:0]  fill;
  logic        tail;
  logic        entry_flip [2];
  logic [2:0]  entry_mem [2];
  logic [7:0]  entry_addr [2];
  logic [56:0] entry_data [2];
  logic        accepted;
  logic        out_free;
  logic        load;
  logic [15:0] root_code;
  logic [31:0] result_code;
  logic [63:0] node_code;
  logic [63:0] word;
  logic        inject_hit;

  // entry handshake
  // The partition's upd_ready is only seen through this flop. It is low in
  // the cycle after an accept, so the entry is not sent twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accepted <= 1'b0;
    else
      accepted <= upd_valid && upd_ready;
  end

  assign out_free = !upd_valid || accepted;
  assign load = out_free && fill != 2'd0;
  assign space = fill != 2'd2;
  assign idle = fill == 2'd0 && out_free;
  assign tail = fill[0] && !load;

  // two-entry queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 2'd0;
    else if (push && !load)
      fill <= fill + 2'd1;
    else if (load && !push)
      fill <= fill - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_flip[0] <= entry_flip[1];
      entry_mem[0] <= entry_mem[1];
      entry_addr[0] <= entry_addr[1];
      entry_data[0] <= entry_data[1];
    end
    if (push) begin
      entry_flip[tail] <= push_flip;
      entry_mem[tail] <= push_mem;
      entry_addr[tail] <= push_addr;
      entry_data[tail] <= push_data;
    end
  end

  // code word of the head entry
  lpm_secded_enc #(.M(4)) u_root_enc (
    .data(entry_data[0][10:0]),
    .code(root_code)
  );

  lpm_secded_enc #(.M(5)) u_result_enc (
    .data(entry_data[0][25:0]),
    .code(result_code)
  );

  lpm_secded_enc #(.M(6)) u_node_enc (
    .data(entry_data[0]),
    .code(node_code)
  );

  always_comb begin
    if (entry_mem[0] == MEM_ROOT)
      word = {48'd0, root_code};
    else if (entry_mem[0] == MEM_RESULT)
      word = {32'd0, result_code};
    else
      word = node_code;
  end

  // armed fault
  assign inject_hit = inject_enable
                   && !entry_flip[0]
                   && entry_mem[0] == inject_mem
                   && copy == inject_copy
                   && entry_addr[0] == inject_addr;
  assign inject_used = load && inject_hit;

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upd_valid <= 1'b0;
    else if (out_free)
      upd_valid <= fill != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      upd_flip <= entry_flip[0];
      upd_mem <= entry_mem[0];
      upd_copy <= copy;
      upd_addr <= entry_addr[0];
      upd_data <= inject_hit ? word ^ inject_mask : word;
    end
  end

endmodule
