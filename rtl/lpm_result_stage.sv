module lpm_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_copy,
  input  logic        in_live,
  input  logic        in_uncorrectable,
  input  logic [7:0]  in_index,
  input  logic        clearing,
  input  logic [7:0]  forced_address,
  input  logic        write_here,
  input  logic        write_copy,
  input  logic [31:0] write_data,
  output logic        macro_enable,
  output logic        macro_write,
  output logic        macro_read,
  output logic [7:0]  macro_address,
  output logic [63:0] macro_wmask,
  output logic [63:0] macro_wdata,
  input  logic [63:0] rdata,
  output logic        out_valid,
  output logic        out_matched,
  output logic        out_uncorrectable,
  output logic [25:0] out_entry,
  output logic        single_error,
  output logic        double_error,
  output logic [7:0]  error_address,
  output logic        error_copy,
  output logic [1:0]  copy_busy,
  output logic        busy,
  output logic [63:0] read_word
);

  logic             lands;
  logic             wdata_clock;
  logic [31:0]      wdata;
  logic             mask_low;
  logic             mask_high;
  logic             valid_a;
  logic             write_a;
  logic             copy_a;
  logic             live_a;
  logic             uncorrectable_a;
  logic             valid_b;
  logic             write_b;
  logic             copy_b;
  logic             live_b;
  logic             uncorrectable_b;
  logic [7:0]       index_b;
  logic             valid_c;
  logic             write_c;
  logic             copy_c;
  logic             live_c;
  logic             uncorrectable_c;
  logic [7:0]       index_c;
  logic [63:0]      captured;
  logic [31:0]      word;
  logic [25:0]      entry;
  logic             corrected;
  logic             uncorrectable;
  logic             taken;
  logic [1:0][25:0] default_entry;

  // address into the macro, write data and mask
  assign lands = in_write && write_here;

  lpm_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (lands || clearing),
    .test_enable(test_scan_en),
    .gated_clk  (wdata_clock)
  );

  always_ff @(posedge wdata_clock)
    wdata <= clearing ? '0 : write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= '0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      valid_a <= 1'b0;
      write_a <= 1'b0;
      copy_a <= 1'b0;
      live_a <= 1'b0;
      uncorrectable_a <= 1'b0;
    end else begin
      macro_enable <= clearing || in_valid || lands;
      macro_write <= clearing || lands;
      macro_address <= (clearing || in_write) ? forced_address : in_index;
      mask_low <= clearing || (lands && !write_copy);
      mask_high <= clearing || (lands && write_copy);
      valid_a <= in_valid;
      write_a <= lands;
      copy_a <= lands ? write_copy : in_copy;
      live_a <= in_live;
      uncorrectable_a <= in_uncorrectable;
    end
  end

  assign macro_read = valid_a;
  assign macro_wmask = {{32{mask_high}}, {32{mask_low}}};
  assign macro_wdata = {wdata, wdata};

  // macro access and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      write_b <= 1'b0;
      copy_b <= 1'b0;
      live_b <= 1'b0;
      uncorrectable_b <= 1'b0;
      index_b <= '0;
      valid_c <= 1'b0;
      write_c <= 1'b0;
      copy_c <= 1'b0;
      live_c <= 1'b0;
      uncorrectable_c <= 1'b0;
      index_c <= '0;
    end else begin
      valid_b <= valid_a;
      write_b <= write_a;
      copy_b <= copy_a;
      live_b <= live_a;
      uncorrectable_b <= uncorrectable_a;
      index_b <= macro_address;
      valid_c <= valid_b;
      write_c <= write_b;
      copy_c <= copy_b;
      live_c <= live_b;
      uncorrectable_c <= uncorrectable_b;
      index_c <= index_b;
    end
  end

  always_ff @(posedge clk)
    captured <= rdata;

  assign read_word = captured;

  // correct the copy's half, or a write's own word for the default register
  always_comb begin
    if (write_c)
      word = wdata;
    else if (copy_c)
      word = captured[63:32];
    else
      word = captured[31:0];
  end

  lpm_secded_dec #(
    .M(5)
  ) u_decode (
    .code         (word),
    .data         (entry),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  assign single_error = live_c && corrected;
  assign double_error = live_c && uncorrectable;
  assign error_address = index_c;
  assign error_copy = copy_c;

  // result entry 0 of both copies, written when the result memory is
  for (genvar copy = 0; copy < 2; copy++) begin : g_default
    logic default_clock;

    lpm_clock_gate u_gate (
      .clk        (clk),
      .enable     (clearing || (write_c && copy_c == 1'(copy) && index_c == 8'd0)),
      .test_enable(test_scan_en),
      .gated_clk  (default_clock)
    );

    logic [25:0] held;

    always_ff @(posedge default_clock)
      held <= clearing ? '0 : entry;

    assign default_entry[copy] = held;
  end

  // result, or entry 0 when the walk has no usable read
  assign taken = live_c && !uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_matched <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_entry <= '0;
    end else begin
      out_valid <= valid_c;
      out_matched <= taken && index_c != 8'd0;
      out_uncorrectable <= uncorrectable_c || double_error;
      out_entry <= taken ? entry : default_entry[copy_c];
    end
  end

  assign copy_busy[1] = (valid_a && copy_a) || (valid_b && copy_b) || (valid_c && copy_c);
  assign copy_busy[0] = (valid_a && !copy_a) || (valid_b && !copy_b) || (valid_c && !copy_c);
  assign busy = valid_a || write_a;

endmodule
