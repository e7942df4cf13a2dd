// One stage of the walk below the root. Levels 1 to 3 read a node and pass the walk on to the
// child that the key's nibble names; level 4 reads a leaf and gives the result index on out_best.
module lpm_walk_stage #(
  parameter int LEVEL = 1,
  localparam int KEY_BITS = 20 - 4 * LEVEL,
  localparam int NEXT_KEY_BITS = (LEVEL < 4) ? KEY_BITS - 4 : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_write,
  input  logic                in_copy,
  input  logic                in_live,
  input  logic                in_descend,
  input  logic                in_uncorrectable,
  input  logic [7:0]          in_best,
  input  logic [6:0]          in_node,
  input  logic [KEY_BITS-1:0] in_key,
  input  logic                clearing,
  input  logic [7:0]          forced_address,
  input  logic                write_here,
  output logic                macro_enable,
  output logic                macro_write,
  output logic                macro_read,
  output logic [7:0]          macro_address,
  input  logic [63:0]         rdata,
  output logic                out_valid,
  output logic                out_write,
  output logic                out_copy,
  output logic                out_live,
  output logic                out_descend,
  output logic                out_uncorrectable,
  output logic [7:0]          out_best,     // at level 4: the result index
  output logic [6:0]          out_node,
  output logic [NEXT_KEY_BITS-1:0] out_key,
  output logic                single_error,
  output logic                double_error,
  output logic [7:0]          error_address,
  output logic [1:0]          copy_busy,
  output logic                busy,
  output logic [63:0]         read_word
);

  logic                valid_a;
  logic                write_a;
  logic                live_a;
  logic                descend_a;
  logic                uncorrectable_a;
  logic [7:0]          best_a;
  logic [KEY_BITS-1:0] key_a;
  logic                valid_b;
  logic                write_b;
  logic                copy_b;
  logic                live_b;
  logic                descend_b;
  logic                uncorrectable_b;
  logic [7:0]          best_b;
  logic [6:0]          node_b;
  logic [KEY_BITS-1:0] key_b;
  logic                valid_c;
  logic                write_c;
  logic                copy_c;
  logic                live_c;
  logic                descend_c;
  logic                uncorrectable_c;
  logic [7:0]          best_c;
  logic [6:0]          node_c;
  logic [KEY_BITS-1:0] key_c;
  logic [63:0]         captured;
  logic                corrected;
  logic                uncorrectable;
  logic [3:0]          nibble;
  logic [15:0]         children;
  logic [14:0]         internal;
  logic [6:0]          child_base;
  logic [7:0]          result_base;
  logic [14:0]         below_nibble;
  logic [3:0]          rank;
  logic                found;
  logic [3:0]          offset;

  // bits 56:46 of a node are zero and are not looked at, and a leaf has no child base
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0]         node;
  /* verilator lint_on UNUSEDSIGNAL */

  // address into the macro, taken by the clear and by a write in this slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= '0;
      valid_a <= 1'b0;
      write_a <= 1'b0;
      live_a <= 1'b0;
      descend_a <= 1'b0;
      uncorrectable_a <= 1'b0;
      best_a <= '0;
      key_a <= '0;
    end else begin
      macro_enable <= clearing || in_valid || (in_write && write_here);
      macro_write <= clearing || (in_write && write_here);
      macro_address <= (clearing || in_write) ? forced_address : {in_copy, in_node};
      valid_a <= in_valid;
      write_a <= in_write;
      live_a <= in_live;
      descend_a <= in_descend;
      uncorrectable_a <= in_uncorrectable;
      best_a <= in_best;
      key_a <= in_key;
    end
  end

  assign macro_read = valid_a;

  // macro access and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      write_b <= 1'b0;
      copy_b <= 1'b0;
      live_b <= 1'b0;
      descend_b <= 1'b0;
      uncorrectable_b <= 1'b0;
      best_b <= '0;
      node_b <= '0;
      key_b <= '0;
      valid_c <= 1'b0;
      write_c <= 1'b0;
      copy_c <= 1'b0;
      live_c <= 1'b0;
      descend_c <= 1'b0;
      uncorrectable_c <= 1'b0;
      best_c <= '0;
      node_c <= '0;
      key_c <= '0;
    end else begin
      valid_b <= valid_a;
      write_b <= write_a;
      copy_b <= macro_address[7];
      live_b <= live_a;
      descend_b <= descend_a;
      uncorrectable_b <= uncorrectable_a;
      best_b <= best_a;
      node_b <= macro_address[6:0];
      key_b <= key_a;
      valid_c <= valid_b;
      write_c <= write_b;
      copy_c <= copy_b;
      live_c <= live_b;
      descend_c <= descend_b;
      uncorrectable_c <= uncorrectable_b;
      best_c <= best_b;
      node_c <= node_b;
      key_c <= key_b;
    end
  end

  always_ff @(posedge clk)
    captured <= rdata;

  assign read_word = captured;

  // correct and decode
  lpm_secded_dec #(
    .M(6)
  ) u_decode (
    .code         (captured),
    .data         (node),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  assign nibble = key_c[KEY_BITS-1 -: 4];
  assign children = node[15:0];
  assign internal = node[30:16];
  assign child_base = node[37:31];
  assign result_base = node[45:38];

  lpm_prefix_match u_prefix (
    .internal(internal),
    .nibble  (nibble[3:1]),
    .found   (found),
    .offset  (offset)
  );

  always_comb begin
    for (int i = 0; i < 15; i++)
      below_nibble[i] = 4'(i) < nibble;
  end

  lpm_count_ones #(
    .WIDTH(15)
  ) u_rank (
    .bits (children[14:0] & below_nibble),
    .count(rank)
  );

  assign out_valid = valid_c;
  assign out_write = write_c;
  assign out_copy = copy_c;
  assign out_live = live_c && !double_error;
  assign out_uncorrectable = uncorrectable_c || double_error;

  if (LEVEL < 4) begin : g_node
    // next node
    assign out_descend = descend_c && !uncorrectable && children[nibble];
    assign out_best = (descend_c && found) ? result_base + 8'(offset) : best_c;
    assign out_node = child_base + 7'(rank);
    assign out_key = key_c[KEY_BITS-5:0];
  end else begin : g_leaf
    logic [3:0] total;

    lpm_count_ones #(
      .WIDTH(15)
    ) u_total (
      .bits (internal),
      .count(total)
    );

    // a /32 route wins over the internal prefixes, and the walk ends here
    assign out_descend = 1'b0;
    assign out_node = '0;
    assign out_key = '0;

    always_comb begin
      if (!descend_c)
        out_best = best_c;
      else if (children[nibble])
        out_best = result_base + 8'(total) + 8'(rank);
      else if (found)
        out_best = result_base + 8'(offset);
      else
        out_best = best_c;
    end
  end

  assign single_error = descend_c && corrected;
  assign double_error = descend_c && uncorrectable;
  assign error_address = {1'b0, node_c};

  assign copy_busy[1] = (valid_a && macro_address[7]) || (valid_b && copy_b) || (valid_c && copy_c);
  assign copy_busy[0] = (valid_a && !macro_address[7]) || (valid_b && !copy_b) || (valid_c && !copy_c);
  assign busy = valid_a || write_a || valid_b || write_b || valid_c || write_c;

endmodule
