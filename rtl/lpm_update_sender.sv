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

  logic        held;
  logic        entry_flip;
  logic [2:0]  entry_mem;
  logic [7:0]  entry_addr;
  logic [56:0] entry_data;
  logic        accepted;
  logic        out_free;
  logic        load;
  logic [15:0] root_code;
  logic [31:0] result_code;
  logic [63:0] node_code;
  logic [63:0] word;
  logic        inject_hit;
  logic [63:0] fault_mask;

  // The accept is seen one cycle late through this flop, so upd_valid stays
  // high for one more cycle. The partition's buffer is full in that cycle and
  // its upd_ready low, so the entry is not taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accepted <= 1'b0;
    else
      accepted <= upd_valid && upd_ready;
  end

  assign out_free = !upd_valid || accepted;
  assign load = out_free && held;
  assign space = !held || out_free;
  assign idle = !held && out_free;

  // one entry waits behind the bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held <= 1'b0;
    else if (push)
      held <= 1'b1;
    else if (load)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_flip <= push_flip;
      entry_mem <= push_mem;
      entry_addr <= push_addr;
      entry_data <= push_data;
    end
  end

  // code word of the head entry
  lpm_secded_enc #(.M(4)) u_root_enc (
    .data(entry_data[10:0]),
    .code(root_code)
  );

  lpm_secded_enc #(.M(5)) u_result_enc (
    .data(entry_data[25:0]),
    .code(result_code)
  );

  lpm_secded_enc #(.M(6)) u_node_enc (
    .data(entry_data),
    .code(node_code)
  );

  // armed fault
  assign inject_hit = inject_enable
                   && !entry_flip
                   && entry_mem == inject_mem
                   && copy == inject_copy
                   && entry_addr == inject_addr;
  assign inject_used = load && inject_hit;

  // A bit beyond the code word of the table inverts nothing.
  assign fault_mask = inject_hit ? inject_mask : 64'd0;

  always_comb begin
    if (entry_mem == MEM_ROOT)
      word = {48'd0, root_code ^ fault_mask[15:0]};
    else if (entry_mem == MEM_RESULT)
      word = {32'd0, result_code ^ fault_mask[31:0]};
    else
      word = node_code ^ fault_mask;
  end

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upd_valid <= 1'b0;
    else if (out_free)
      upd_valid <= held;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      upd_flip <= entry_flip;
      upd_mem <= entry_mem;
      upd_copy <= copy;
      upd_addr <= entry_addr;
      upd_data <= word;
    end
  end

endmodule
