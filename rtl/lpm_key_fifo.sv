module lpm_key_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        open,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_earliest,
  output logic [56:0] head,
  output logic        empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1) + 1;

  logic                       accept;
  logic                       input_clock;
  logic                       input_valid;
  logic [63:0]                input_data;
  logic [56:0]                entry;
  logic [DEPTH-1:0][56:0]     slot_data;
  logic [INDEX_BITS-1:0]      write_index;
  logic [INDEX_BITS-1:0]      read_index;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      count_next;

  // input register
  assign accept = req_valid && req_ready;

  lpm_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_scan_en),
    .gated_clk  (input_clock)
  );

  always_ff @(posedge input_clock)
    input_data <= req_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  // stamp, handle, kind, inside 10.0.0.0/8 and key bits 23:0
  assign entry = {input_data[63:32], input_data[31:24] == 8'd10, input_data[23:0]};

  // key fifo
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clock;

    lpm_clock_gate u_gate (
      .clk        (clk),
      .enable     (input_valid && write_index == INDEX_BITS'(i)),
      .test_enable(test_scan_en),
      .gated_clk  (slot_clock)
    );

    logic [56:0] held;

    always_ff @(posedge slot_clock)
      held <= entry;

    assign slot_data[i] = held;
  end

  assign head = slot_data[read_index];
  assign count_next = count + COUNT_BITS'(input_valid) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      head_valid <= 1'b0;
      head_earliest <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (input_valid)
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      count <= count_next;
      head_valid <= count_next != '0;
      head_earliest <= input_valid && count_next == COUNT_BITS'(1);
      // the input register always moves on, so fifo and input register together hold DEPTH
      req_ready <= open && count_next + COUNT_BITS'(accept) < COUNT_BITS'(DEPTH);
    end
  end

  assign empty = !input_valid && !head_valid;

endmodule
