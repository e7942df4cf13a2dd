module lpm_respond (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_scan_en,
  input  logic            valid,
  input  logic            matched,
  input  logic            uncorrectable,
  input  logic [25:0]     entry,
  input  logic [35:0]     meta,
  output logic [7:0]      rsp_valid,
  output logic [7:0][50:0] rsp_data
);

  logic        earliest;
  logic [2:0]  port;
  logic [15:0] stamp;
  logic [14:0] handle;
  logic        kind;
  logic [15:0] payload;
  logic [50:0] formatted;
  logic        held_clock;
  logic        held_valid;
  logic [2:0]  held_port;
  logic [50:0] held_data;

  assign {earliest, port, stamp, handle, kind} = meta;

  // a source check returns the port's permit bit and the flags
  assign payload = kind ? {13'd0, entry[25:24], entry[5'd16 + 5'(port)]} : entry[15:0];
  assign formatted = {uncorrectable, !matched, matched, kind, stamp, handle, payload};

  // One result is formatted per cycle, so a single compensation register serves all
  // ports. The spacing rule keeps it from meeting a direct result of the same port.
  lpm_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (valid && earliest),
    .test_enable(test_scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_port <= port;
    held_data <= formatted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= valid && earliest;
  end

  // output registers
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        from_held;
    logic        direct;
    logic        output_clock;
    logic [50:0] data;

    assign from_held = held_valid && held_port == 3'(p);
    assign direct = valid && !earliest && port == 3'(p);

    lpm_clock_gate u_gate (
      .clk        (clk),
      .enable     (from_held || direct),
      .test_enable(test_scan_en),
      .gated_clk  (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else if (from_held)
        data <= held_data;
      else
        data <= formatted;
    end

    assign rsp_data[p] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        rsp_valid[p] <= 1'b0;
      else
        rsp_valid[p] <= from_held || direct;
    end
  end

endmodule
