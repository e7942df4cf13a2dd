// signals and instance of the top under test, shared by its netlist benches

logic clk_core = 0;
logic pclk = 0;
logic scan_clk = 0;
logic rst_core_n = 0;
logic presetn = 0;
logic [31:0] req_valid = '0;
logic [63:0] req_data [32];
logic apb_psel = 0;
logic apb_penable = 0;
logic apb_pwrite = 0;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
logic test_mode = 0;
logic test_scan_en = 0;
logic [19:0] test_scan_in;
logic test_mbist_start = 0;

wire [31:0] req_ready;
wire [31:0] rsp_valid;
wire [50:0] rsp_data [32];
wire [31:0] apb_prdata;
wire apb_pready, apb_pslverr;
wire [19:0] test_scan_out;
wire test_mbist_done, test_mbist_fail;

lpm_top dut (
  .clk_core, .pclk, .scan_clk, .rst_core_n, .presetn,
  .req0_valid(req_valid[0]), .req0_data(req_data[0]), .req0_ready(req_ready[0]),
  .req1_valid(req_valid[1]), .req1_data(req_data[1]), .req1_ready(req_ready[1]),
  .req2_valid(req_valid[2]), .req2_data(req_data[2]), .req2_ready(req_ready[2]),
  .req3_valid(req_valid[3]), .req3_data(req_data[3]), .req3_ready(req_ready[3]),
  .req4_valid(req_valid[4]), .req4_data(req_data[4]), .req4_ready(req_ready[4]),
  .req5_valid(req_valid[5]), .req5_data(req_data[5]), .req5_ready(req_ready[5]),
  .req6_valid(req_valid[6]), .req6_data(req_data[6]), .req6_ready(req_ready[6]),
  .req7_valid(req_valid[7]), .req7_data(req_data[7]), .req7_ready(req_ready[7]),
  .req8_valid(req_valid[8]), .req8_data(req_data[8]), .req8_ready(req_ready[8]),
  .req9_valid(req_valid[9]), .req9_data(req_data[9]), .req9_ready(req_ready[9]),
  .req10_valid(req_valid[10]), .req10_data(req_data[10]), .req10_ready(req_ready[10]),
  .req11_valid(req_valid[11]), .req11_data(req_data[11]), .req11_ready(req_ready[11]),
  .req12_valid(req_valid[12]), .req12_data(req_data[12]), .req12_ready(req_ready[12]),
  .req13_valid(req_valid[13]), .req13_data(req_data[13]), .req13_ready(req_ready[13]),
  .req14_valid(req_valid[14]), .req14_data(req_data[14]), .req14_ready(req_ready[14]),
  .req15_valid(req_valid[15]), .req15_data(req_data[15]), .req15_ready(req_ready[15]),
  .req16_valid(req_valid[16]), .req16_data(req_data[16]), .req16_ready(req_ready[16]),
  .req17_valid(req_valid[17]), .req17_data(req_data[17]), .req17_ready(req_ready[17]),
  .req18_valid(req_valid[18]), .req18_data(req_data[18]), .req18_ready(req_ready[18]),
  .req19_valid(req_valid[19]), .req19_data(req_data[19]), .req19_ready(req_ready[19]),
  .req20_valid(req_valid[20]), .req20_data(req_data[20]), .req20_ready(req_ready[20]),
  .req21_valid(req_valid[21]), .req21_data(req_data[21]), .req21_ready(req_ready[21]),
  .req22_valid(req_valid[22]), .req22_data(req_data[22]), .req22_ready(req_ready[22]),
  .req23_valid(req_valid[23]), .req23_data(req_data[23]), .req23_ready(req_ready[23]),
  .req24_valid(req_valid[24]), .req24_data(req_data[24]), .req24_ready(req_ready[24]),
  .req25_valid(req_valid[25]), .req25_data(req_data[25]), .req25_ready(req_ready[25]),
  .req26_valid(req_valid[26]), .req26_data(req_data[26]), .req26_ready(req_ready[26]),
  .req27_valid(req_valid[27]), .req27_data(req_data[27]), .req27_ready(req_ready[27]),
  .req28_valid(req_valid[28]), .req28_data(req_data[28]), .req28_ready(req_ready[28]),
  .req29_valid(req_valid[29]), .req29_data(req_data[29]), .req29_ready(req_ready[29]),
  .req30_valid(req_valid[30]), .req30_data(req_data[30]), .req30_ready(req_ready[30]),
  .req31_valid(req_valid[31]), .req31_data(req_data[31]), .req31_ready(req_ready[31]),
  .rsp0_valid(rsp_valid[0]), .rsp0_data(rsp_data[0]),
  .rsp1_valid(rsp_valid[1]), .rsp1_data(rsp_data[1]),
  .rsp2_valid(rsp_valid[2]), .rsp2_data(rsp_data[2]),
  .rsp3_valid(rsp_valid[3]), .rsp3_data(rsp_data[3]),
  .rsp4_valid(rsp_valid[4]), .rsp4_data(rsp_data[4]),
  .rsp5_valid(rsp_valid[5]), .rsp5_data(rsp_data[5]),
  .rsp6_valid(rsp_valid[6]), .rsp6_data(rsp_data[6]),
  .rsp7_valid(rsp_valid[7]), .rsp7_data(rsp_data[7]),
  .rsp8_valid(rsp_valid[8]), .rsp8_data(rsp_data[8]),
  .rsp9_valid(rsp_valid[9]), .rsp9_data(rsp_data[9]),
  .rsp10_valid(rsp_valid[10]), .rsp10_data(rsp_data[10]),
  .rsp11_valid(rsp_valid[11]), .rsp11_data(rsp_data[11]),
  .rsp12_valid(rsp_valid[12]), .rsp12_data(rsp_data[12]),
  .rsp13_valid(rsp_valid[13]), .rsp13_data(rsp_data[13]),
  .rsp14_valid(rsp_valid[14]), .rsp14_data(rsp_data[14]),
  .rsp15_valid(rsp_valid[15]), .rsp15_data(rsp_data[15]),
  .rsp16_valid(rsp_valid[16]), .rsp16_data(rsp_data[16]),
  .rsp17_valid(rsp_valid[17]), .rsp17_data(rsp_data[17]),
  .rsp18_valid(rsp_valid[18]), .rsp18_data(rsp_data[18]),
  .rsp19_valid(rsp_valid[19]), .rsp19_data(rsp_data[19]),
  .rsp20_valid(rsp_valid[20]), .rsp20_data(rsp_data[20]),
  .rsp21_valid(rsp_valid[21]), .rsp21_data(rsp_data[21]),
  .rsp22_valid(rsp_valid[22]), .rsp22_data(rsp_data[22]),
  .rsp23_valid(rsp_valid[23]), .rsp23_data(rsp_data[23]),
  .rsp24_valid(rsp_valid[24]), .rsp24_data(rsp_data[24]),
  .rsp25_valid(rsp_valid[25]), .rsp25_data(rsp_data[25]),
  .rsp26_valid(rsp_valid[26]), .rsp26_data(rsp_data[26]),
  .rsp27_valid(rsp_valid[27]), .rsp27_data(rsp_data[27]),
  .rsp28_valid(rsp_valid[28]), .rsp28_data(rsp_data[28]),
  .rsp29_valid(rsp_valid[29]), .rsp29_data(rsp_data[29]),
  .rsp30_valid(rsp_valid[30]), .rsp30_data(rsp_data[30]),
  .rsp31_valid(rsp_valid[31]), .rsp31_data(rsp_data[31]),
  .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
  .test_mode, .test_scan_en, .test_scan_in, .test_scan_out,
  .test_mbist_start, .test_mbist_done, .test_mbist_fail
);
