module lpm_secded_enc #(
  parameter int M = 6,
  localparam int N = 1 << M,
  localparam int K = N - M - 1
) (
  input  logic [K-1:0] data,
  output logic [N-1:0] code
);

  logic [N-1:0] placed;
  logic [N-1:0] checked;

  // data bits at the positions that are not powers of two, from position 3
  always_comb begin
    int next;
    placed = '0;
    next = 0;
    for (int pos = 3; pos < N; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        placed[pos] = data[next];
        next++;
      end
    end
  end

  always_comb begin
    checked = placed;
    for (int i = 0; i < M; i++) begin
      logic parity;
      parity = 1'b0;
      for (int pos = 1; pos < N; pos++) begin
        if (((pos >> i) & 1) == 1)
          parity ^= placed[pos];
      end
      checked[1 << i] = parity;
    end
    checked[0] = ^checked[N-1:1];
  end

  assign code = checked;

endmodule
