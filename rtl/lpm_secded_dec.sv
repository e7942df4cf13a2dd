module lpm_secded_dec #(
  parameter int M = 6,
  localparam int N = 1 << M,
  localparam int K = N - M - 1
) (
  input  logic [N-1:0] code,
  output logic [K-1:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [M-1:0] syndrome;
  logic         parity;
  logic [N-1:0] fixed;

  always_comb begin
    for (int i = 0; i < M; i++) begin
      logic bit_parity;
      bit_parity = 1'b0;
      for (int pos = 1; pos < N; pos++) begin
        if (((pos >> i) & 1) == 1)
          bit_parity ^= code[pos];
      end
      syndrome[i] = bit_parity;
    end
  end

  assign parity = ^code;
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != '0);

  always_comb begin
    fixed = code;
    if (parity)
      fixed[syndrome] = !code[syndrome];
  end

  always_comb begin
    int next;
    data = '0;
    next = 0;
    for (int pos = 3; pos < N; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        data[next] = fixed[pos];
        next++;
      end
    end
  end

endmodule
