module lpm_mbist_port #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             select,
  input  logic             write,
  input  logic             read,
  input  logic [7:0]       addr,
  input  logic             background,
  input  logic             expect_valid,
  input  logic             expected,
  input  logic [WIDTH-1:0] read_word,
  output logic             macro_bist_en,
  output logic             macro_enable,
  output logic             macro_write,
  output logic             macro_read,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  output logic [WIDTH-1:0] macro_wmask,
  output logic             mismatch
);

  // BIST pins of the macro
  assign macro_bist_en = bist_en;
  assign macro_enable = select && (write || read);
  assign macro_write = write;
  assign macro_read = read;
  assign macro_addr = addr;
  assign macro_wdata = {WIDTH{background}};
  assign macro_wmask = '1;

  // A read set up at edge t is sampled by the macro at t+1, captured by the walk stage's
  // own read register at t+2 and compared at t+3, with expect_valid and expected driven
  // from edge t+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mismatch <= 1'b0;
    else
      mismatch <= expect_valid && select && read_word != {WIDTH{expected}};
  end

endmodule
