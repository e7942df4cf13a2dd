module lpm_prefix_match (
  input  logic [14:0] internal,
  input  logic [3:1]  nibble,
  output logic        found,
  output logic [3:0]  offset
);

  logic [3:0]  deep;
  logic [3:0]  middle;
  logic [3:0]  shallow;
  logic [14:0] below_deep;
  logic [14:0] below_middle;
  logic [14:0] below_shallow;
  logic [3:0]  count_deep;
  logic [3:0]  count_middle;
  logic [3:0]  count_shallow;

  // bitmap positions of the prefixes of length 3, 2 and 1 that the nibble falls in
  assign deep = 4'd7 + 4'(nibble[3:1]);
  assign middle = 4'd3 + 4'(nibble[3:2]);
  assign shallow = 4'd1 + 4'(nibble[3]);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      below_deep[i] = 4'(i) < deep;
      below_middle[i] = 4'(i) < middle;
      below_shallow[i] = 4'(i) < shallow;
    end
  end

  lpm_count_ones #(
    .WIDTH(15)
  ) u_count_deep (
    .bits (internal & below_deep),
    .count(count_deep)
  );

  lpm_count_ones #(
    .WIDTH(15)
  ) u_count_middle (
    .bits (internal & below_middle),
    .count(count_middle)
  );

  lpm_count_ones #(
    .WIDTH(15)
  ) u_count_shallow (
    .bits (internal & below_shallow),
    .count(count_shallow)
  );

  // longest first
  always_comb begin
    if (internal[deep])
      offset = count_deep;
    else if (internal[middle])
      offset = count_middle;
    else if (internal[shallow])
      offset = count_shallow;
    else
      offset = '0;
  end

  assign found = internal[deep] || internal[middle] || internal[shallow] || internal[0];

endmodule
