module lpm_meta_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

  // A lookup's metadata is written at its issue edge and read 18 cycles later, when its
  // result is formatted. With 19 entries that is the entry the next edge overwrites.
  localparam int LENGTH = 19;

  logic [LENGTH-1:0]       pointer;
  logic [LENGTH-1:0][35:0] entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer <= LENGTH'(1);
    else
      pointer <= {pointer[LENGTH-2:0], pointer[LENGTH-1]};
  end

  for (genvar i = 0; i < LENGTH; i++) begin : g_entry
    logic entry_clock;

    lpm_clock_gate u_gate (
      .clk        (clk),
      .enable     (pointer[i]),
      .test_enable(test_scan_en),
      .gated_clk  (entry_clock)
    );

    logic [35:0] held;

    always_ff @(posedge entry_clock)
      held <= write_data;

    assign entries[i] = held;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < LENGTH; i++)
      read_data = read_data | (entries[i] & {36{pointer[i]}});
  end

endmodule
