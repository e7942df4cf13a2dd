// Reads and writes as the kit's functional model of the IHP single-port SRAMs with BIST port,
// plus the faults that a bench sets in lpm_macro_pkg. With no fault set it behaves as the kit's.
module lpm_sram_array #(
  parameter int WIDTH = 64
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire             A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [7:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);
  import lpm_macro_pkg::*;

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;

  // the BIST port takes over while A_BIST_EN is high
  wire             bist = A_BIST_EN == 1'b1;
  wire             clock = bist ? A_BIST_CLK : A_CLK;
  wire             enable = bist ? A_BIST_MEN : A_MEN;
  wire             write = bist ? A_BIST_WEN : A_WEN;
  wire             read = bist ? A_BIST_REN : A_REN;
  wire [7:0]       port_address = bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data_in = bist ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask = bist ? A_BIST_BM : A_BM;

  // faults of this macro
  string        name;
  int           entry;
  int           serial_seen = -1;
  int           taken = 0;
  macro_fault_t faults [$];

  initial begin
    name = macro_name($sformatf("%m"));
    entry = enter_macro(name);
  end

  function automatic void take_faults();
    faults.delete();
    foreach (macro_faults[i])
      if (names_macro(name, macro_faults[i].macro))
        faults.push_back(macro_faults[i]);
    fault_takers += faults.size() - taken;
    taken = faults.size();
    serial_seen = fault_serial;
  endfunction

  function automatic logic [7:0] decoded(logic [7:0] address);
    foreach (faults[i])
      if (faults[i].kind == ALIASED_ADDRESS)
        address[faults[i].bit_index] = faults[i].value;
    return address;
  endfunction

  function automatic logic [WIDTH-1:0] sensed(logic [7:0] address, logic [WIDTH-1:0] word);
    foreach (faults[i])
      if (faults[i].kind == STUCK_DATA && (faults[i].word < 0 || faults[i].word == int'(address)))
        word[faults[i].bit_index] = faults[i].value;
    return word;
  endfunction

  wire [7:0] address = decoded(port_address);

  always @(posedge clock) begin
    if (serial_seen != fault_serial)
      take_faults();

    if (enable == 1'b1 && write == 1'b1) begin
      logic [WIDTH-1:0] written;
      written = (memory[address] & ~bit_mask) | (data_in & bit_mask);
      memory[address] <= written;
      if (read == 1'b1)
        read_data <= sensed(address, written);
      foreach (faults[i])
        if (faults[i].kind == COUPLED_CELLS && faults[i].aggressor == int'(address) &&
            !memory[address][faults[i].bit_index] && written[faults[i].bit_index])
          memory[faults[i].victim][faults[i].bit_index] <= faults[i].value;
      if (!bist)
        macro_writes[entry]++;
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= sensed(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  lpm_sram_array #(
    .WIDTH(64)
  ) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  lpm_sram_array #(
    .WIDTH(32)
  ) u_array (.*);

endmodule
