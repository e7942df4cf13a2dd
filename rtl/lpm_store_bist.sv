module lpm_store_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        fail,
  input  logic [63:0] store_rdata [4],
  output logic        bist_en [4],
  output logic        bist_enable [4],
  output logic        bist_write [4],
  output logic        bist_read [4],
  output logic [7:0]  bist_addr [4],
  output logic [63:0] bist_wdata [4],
  output logic [63:0] bist_wmask [4]
);

  logic       march_bist_en;
  logic [3:0] march_select;
  logic       march_write;
  logic       march_read;
  logic [7:0] march_addr;
  logic       march_background;
  logic       march_expect_valid;
  logic       march_expected;
  logic [3:0] mismatch;

  lpm_mbist #(
    .MACROS(4)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    /* verilator lint_off PINCONNECTEMPTY */
    .running     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done        (done),
    .fail        (fail),
    .bist_en     (march_bist_en),
    .select      (march_select),
    .write       (march_write),
    .read        (march_read),
    .addr        (march_addr),
    .background  (march_background),
    .expect_valid(march_expect_valid),
    .expected    (march_expected),
    .mismatch    (mismatch)
  );

  for (genvar s = 0; s < 4; s++) begin : g_store
    logic [63:0] captured;

    always_ff @(posedge clk)
      captured <= store_rdata[s];

    lpm_mbist_port #(
      .WIDTH(64)
    ) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .bist_en      (march_bist_en),
      .select       (march_select[s]),
      .write        (march_write),
      .read         (march_read),
      .addr         (march_addr),
      .background   (march_background),
      .expect_valid (march_expect_valid),
      .expected     (march_expected),
      .read_word    (captured),
      .macro_bist_en(bist_en[s]),
      .macro_enable (bist_enable[s]),
      .macro_write  (bist_write[s]),
      .macro_read   (bist_read[s]),
      .macro_addr   (bist_addr[s]),
      .macro_wdata  (bist_wdata[s]),
      .macro_wmask  (bist_wmask[s]),
      .mismatch     (mismatch[s])
    );
  end

endmodule
