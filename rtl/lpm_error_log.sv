module lpm_error_log (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic [5:0]     single_error,
  input  logic [5:0]     double_error,
  input  logic [5:0][7:0] error_address,
  input  logic [5:0]     error_copy,
  output logic           err_valid,
  output logic           err_double,
  output logic [2:0]     err_mem,
  output logic           err_copy,
  output logic [7:0]     err_address,
  output logic [7:0]     count_single,
  output logic [7:0]     count_double
);

  logic [5:0]      single_held;
  logic [5:0]      double_held;
  logic [5:0][7:0] address_held;
  logic [5:0]      copy_held;
  logic [5:0]      errors;
  logic            capture;
  logic            first_double;
  logic [2:0]      first_mem;
  logic            first_copy;
  logic [7:0]      first_address;
  logic [2:0]      new_single;
  logic [2:0]      new_double;

  function automatic logic [7:0] saturating_add(input logic [7:0] total, input logic [2:0] amount);
    logic [8:0] sum;
    sum = {1'b0, total} + 9'(amount);
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // registered first, because the events come from all six memory strips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_held <= '0;
      double_held <= '0;
    end else begin
      single_held <= single_error;
      double_held <= double_error;
    end
  end

  always_ff @(posedge clk) begin
    address_held <= error_address;
    copy_held <= error_copy;
  end

  assign errors = single_held | double_held;

  // errors of one cycle come from different lookups, and the earliest memory in walk order is kept
  always_comb begin
    first_double = 1'b0;
    first_mem = '0;
    first_copy = 1'b0;
    first_address = '0;
    for (int m = 5; m >= 0; m--) begin
      if (errors[m]) begin
        first_double = double_held[m];
        first_mem = 3'(m);
        first_copy = copy_held[m];
        first_address = address_held[m];
      end
    end
  end

  lpm_count_ones #(
    .WIDTH(6)
  ) u_count_single (
    .bits (single_held),
    .count(new_single)
  );

  lpm_count_ones #(
    .WIDTH(6)
  ) u_count_double (
    .bits (double_held),
    .count(new_double)
  );

  // first error, kept until the next clear
  assign capture = errors != '0 && (clear || !err_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_double <= 1'b0;
      err_mem <= '0;
      err_copy <= 1'b0;
      err_address <= '0;
    end else begin
      err_valid <= errors != '0 || (err_valid && !clear);
      if (capture) begin
        err_double <= first_double;
        err_mem <= first_mem;
        err_copy <= first_copy;
        err_address <= first_address;
      end else if (clear) begin
        err_double <= 1'b0;
        err_mem <= '0;
        err_copy <= 1'b0;
        err_address <= '0;
      end
    end
  end

  // counters stop at 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_single <= '0;
      count_double <= '0;
    end else begin
      count_single <= saturating_add(clear ? 8'd0 : count_single, new_single);
      count_double <= saturating_add(clear ? 8'd0 : count_double, new_double);
    end
  end

endmodule
