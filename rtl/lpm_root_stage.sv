module lpm_root_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_copy,
  input  logic        in_live,
  input  logic [7:0]  in_address,
  input  logic [15:0] in_key,
  input  logic [31:0] rdata,
  output logic        out_valid,
  output logic        out_write,
  output logic        out_copy,
  output logic        out_live,
  output logic        out_descend,
  output logic        out_uncorrectable,
  output logic [7:0]  out_best,
  output logic [6:0]  out_node,
  output logic [15:0] out_key,
  output logic        single_error,
  output logic        double_error,
  output logic [7:0]  error_address,
  output logic [1:0]  copy_busy,
  output logic        busy,
  output logic [31:0] read_word
);

  logic        valid_b;
  logic        write_b;
  logic        copy_b;
  logic        live_b;
  logic [7:0]  address_b;
  logic [15:0] key_b;
  logic        valid_c;
  logic        write_c;
  logic        copy_c;
  logic        live_c;
  logic [7:0]  address_c;
  logic [15:0] key_c;
  logic [31:0] captured;
  // bits 9:8 of a root entry are zero and are not looked at
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        corrected;
  logic        uncorrectable;

  // macro access and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      write_b <= 1'b0;
      copy_b <= 1'b0;
      live_b <= 1'b0;
      address_b <= '0;
      key_b <= '0;
      valid_c <= 1'b0;
      write_c <= 1'b0;
      copy_c <= 1'b0;
      live_c <= 1'b0;
      address_c <= '0;
      key_c <= '0;
    end else begin
      valid_b <= in_valid;
      write_b <= in_write;
      copy_b <= in_copy;
      live_b <= in_live;
      address_b <= in_address;
      key_b <= in_key;
      valid_c <= valid_b;
      write_c <= write_b;
      copy_c <= copy_b;
      live_c <= live_b;
      address_c <= address_b;
      key_c <= key_b;
    end
  end

  always_ff @(posedge clk)
    captured <= rdata;

  assign read_word = captured;

  // correct the active copy's half
  lpm_secded_dec #(
    .M(4)
  ) u_decode (
    .code         (copy_c ? captured[31:16] : captured[15:0]),
    .data         (entry),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  // a pointer leads to level 1, a leaf holds the result index
  assign out_valid = valid_c;
  assign out_write = write_c;
  assign out_copy = copy_c;
  assign out_live = live_c && !uncorrectable;
  assign out_descend = live_c && !uncorrectable && entry[10];
  assign out_uncorrectable = double_error;
  assign out_best = entry[10] ? 8'd0 : entry[7:0];
  assign out_node = entry[6:0];
  assign out_key = key_c;

  assign single_error = live_c && corrected;
  assign double_error = live_c && uncorrectable;
  assign error_address = address_c;

  assign copy_busy[1] = (valid_b && copy_b) || (valid_c && copy_c);
  assign copy_busy[0] = (valid_b && !copy_b) || (valid_c && !copy_c);
  assign busy = valid_b || write_b || valid_c || write_c;

endmodule
