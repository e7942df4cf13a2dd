module lpm_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             serving,
  input  logic             clearing,
  input  logic [7:0]       clear_address,
  input  logic [7:0]       head_valid,
  input  logic [7:0]       head_earliest,
  input  logic [7:0][56:0] heads,
  output logic [7:0]       pop,
  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic             upd_flip,
  input  logic [2:0]       upd_mem,
  input  logic             upd_copy,
  input  logic [7:0]       upd_addr,
  input  logic [63:0]      upd_data,
  output logic             buffer_empty,
  output logic             active_copy,
  output logic [35:0]      issue_meta,
  output logic             issue_valid,
  output logic             issue_write,
  output logic             issue_copy,
  output logic             issue_live,
  output logic [15:0]      issue_key,
  output logic             root_enable,
  output logic             root_write,
  output logic [7:0]       root_address,
  output logic [31:0]      root_wmask,
  output logic [31:0]      root_wdata,
  output logic [2:0]       near_mem,
  output logic             near_copy,
  output logic [6:0]       near_node,
  output logic [63:0]      near_data,
  output logic [2:0]       far_here,
  output logic [2:0]       far_copy,
  output logic [2:0][7:0]  far_address,
  output logic [1:0][63:0] far_data,
  output logic [31:0]      far_result_data
);

  logic [2:0]  slot;
  logic        write_slot;
  logic        lookup_slot;
  logic        buffer_valid;
  logic        buffer_flip;
  logic [2:0]  buffer_mem;
  logic        buffer_copy;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;
  logic        buffer_clock;
  logic        upd_accept;
  logic        buffer_issue;
  logic        write_issue;
  logic        root_target;
  logic [7:0]  requests;
  logic [7:0]  upper;
  logic [7:0]  candidates;
  logic [7:0]  grant;
  logic [7:0]  after_last;
  logic [2:0]  port;
  logic [56:0] selected;
  logic        mask_low;
  logic        mask_high;
  logic        near_pending;
  logic        near_load;
  logic        far_load;
  logic        near_clock;
  logic [7:0]  near_address;
  logic [63:0] near_held;
  logic [2:0]  far_clock;

  // slot counter, slot 7 carries writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= '0;
    else
      slot <= slot + 1'b1;
  end

  assign write_slot = slot == 3'd7;
  assign lookup_slot = serving && !write_slot;

  // update buffer
  assign upd_accept = upd_valid && upd_ready;
  assign buffer_issue = serving && write_slot && buffer_valid;
  assign write_issue = buffer_issue && !buffer_flip;
  assign root_target = buffer_mem == 3'd0;

  lpm_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (upd_accept),
    .test_enable(test_scan_en),
    .gated_clk  (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_flip <= upd_flip;
    buffer_mem <= upd_mem;
    buffer_copy <= upd_copy;
    buffer_address <= upd_addr;
    buffer_data <= upd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid ? !buffer_issue : upd_accept;
      upd_ready <= buffer_valid ? buffer_issue : !upd_accept;
    end
  end

  assign buffer_empty = !buffer_valid;

  // copy flip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active_copy <= 1'b0;
    else if (buffer_issue && buffer_flip)
      active_copy <= buffer_copy;
  end

  // round robin from the port after the last one served
  assign requests = head_valid & {8{lookup_slot}};
  assign upper = requests & after_last;
  assign candidates = (upper != '0) ? upper : requests;
  assign grant = candidates & (~candidates + 8'd1);
  assign pop = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_last <= '1;
    else if (grant != '0)
      after_last <= ~(grant | (grant - 8'd1));
  end

  always_comb begin
    port = '0;
    selected = '0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p])
        port = 3'(p);
      selected = selected | (heads[p] & {57{grant[p]}});
    end
  end

  // earliest, port, stamp, handle, kind
  assign issue_meta = {(grant & head_earliest) != '0, port, selected[56:25]};

  // issue register, which also drives the root macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      issue_copy <= 1'b0;
      issue_live <= 1'b0;
      issue_key <= '0;
      root_enable <= 1'b0;
      root_write <= 1'b0;
      root_address <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end else begin
      issue_valid <= grant != '0;
      issue_write <= write_issue;
      issue_copy <= active_copy;
      issue_live <= selected[24];
      issue_key <= selected[15:0];
      root_enable <= clearing || grant != '0 || (write_issue && root_target);
      root_write <= clearing || (write_issue && root_target);
      if (clearing)
        root_address <= clear_address;
      else if (write_issue)
        root_address <= buffer_address;
      else
        root_address <= selected[23:16];
      mask_low <= clearing || (write_issue && root_target && !buffer_copy);
      mask_high <= clearing || (write_issue && root_target && buffer_copy);
    end
  end

  assign near_node = near_address[6:0];
  assign root_wmask = {{16{mask_high}}, {16{mask_low}}};
  assign root_wdata = {near_data[15:0], near_data[15:0]};

  // The write is held twice: levels 1 and 2 take it from the near copy in the eight cycles
  // after it issues, levels 3, 4 and the result from a far copy of their own in the eight
  // after that, because the next write may issue before the first one has reached them.
  // Each far copy is placed beside its memory, so the write runs down the column once.
  assign near_load = write_issue || clearing;
  assign far_load = (write_slot && near_pending) || clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      near_pending <= 1'b0;
    else if (write_slot)
      near_pending <= write_issue;
  end

  lpm_clock_gate u_near_gate (
    .clk        (clk),
    .enable     (near_load),
    .test_enable(test_scan_en),
    .gated_clk  (near_clock)
  );

  // The clear writes zeros. The near copy is zeroed on its way out as well, so that one set of
  // wires carries the write down the column to every memory and far copy.
  always_ff @(posedge near_clock) begin
    near_mem <= buffer_mem;
    near_copy <= buffer_copy;
    near_address <= buffer_address;
    near_held <= clearing ? '0 : buffer_data;
  end

  assign near_data = clearing ? '0 : near_held;

  for (genvar target = 0; target < 3; target++) begin : g_far
    logic far_target;

    assign far_target = near_mem == 3'(target + 3);

    lpm_clock_gate u_far_gate (
      .clk        (clk),
      .enable     (far_load && (far_target || clearing)),
      .test_enable(test_scan_en),
      .gated_clk  (far_clock[target])
    );

    always_ff @(posedge far_clock[target]) begin
      far_copy[target] <= near_copy;
      far_address[target] <= near_address;
    end

    if (target < 2) begin : g_node
      always_ff @(posedge far_clock[target])
        far_data[target] <= near_data;
    end else begin : g_result
      always_ff @(posedge far_clock[target])
        far_result_data <= near_data[31:0];
    end
  end

  // which far copy holds the write in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      far_here <= '0;
    else if (far_load)
      far_here <= {near_mem == 3'd5, near_mem == 3'd4, near_mem == 3'd3};
  end

endmodule
