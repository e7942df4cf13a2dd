// signals and instance of the partition under test, shared by its netlist benches

logic clk = 0;
logic rst_n = 0;
logic [7:0] req_valid = '0;
logic [63:0] req_data [8];
logic upd_valid = 0;
logic upd_flip, upd_copy;
logic [2:0] upd_mem;
logic [7:0] upd_addr;
logic [63:0] upd_data;
logic sts_clear = 0;
logic bist_start = 0;
logic test_mode = 0;
logic test_scan_en = 0;
logic [3:0] test_scan_in;

wire [7:0] req_ready;
wire [7:0] rsp_valid;
wire [50:0] rsp_data [8];
wire upd_ready, sts_active, sts_drained, sts_ready;
wire sts_err_valid, sts_err_double, sts_err_copy;
wire [2:0] sts_err_mem;
wire [7:0] sts_err_addr, sts_cnt_single, sts_cnt_double;
wire bist_done, bist_fail;
wire [3:0] test_scan_out;

lpm_domain dut (
  .clk, .rst_n,
  .req0_valid(req_valid[0]), .req0_data(req_data[0]), .req0_ready(req_ready[0]),
  .req1_valid(req_valid[1]), .req1_data(req_data[1]), .req1_ready(req_ready[1]),
  .req2_valid(req_valid[2]), .req2_data(req_data[2]), .req2_ready(req_ready[2]),
  .req3_valid(req_valid[3]), .req3_data(req_data[3]), .req3_ready(req_ready[3]),
  .req4_valid(req_valid[4]), .req4_data(req_data[4]), .req4_ready(req_ready[4]),
  .req5_valid(req_valid[5]), .req5_data(req_data[5]), .req5_ready(req_ready[5]),
  .req6_valid(req_valid[6]), .req6_data(req_data[6]), .req6_ready(req_ready[6]),
  .req7_valid(req_valid[7]), .req7_data(req_data[7]), .req7_ready(req_ready[7]),
  .rsp0_valid(rsp_valid[0]), .rsp0_data(rsp_data[0]),
  .rsp1_valid(rsp_valid[1]), .rsp1_data(rsp_data[1]),
  .rsp2_valid(rsp_valid[2]), .rsp2_data(rsp_data[2]),
  .rsp3_valid(rsp_valid[3]), .rsp3_data(rsp_data[3]),
  .rsp4_valid(rsp_valid[4]), .rsp4_data(rsp_data[4]),
  .rsp5_valid(rsp_valid[5]), .rsp5_data(rsp_data[5]),
  .rsp6_valid(rsp_valid[6]), .rsp6_data(rsp_data[6]),
  .rsp7_valid(rsp_valid[7]), .rsp7_data(rsp_data[7]),
  .upd_valid, .upd_ready, .upd_flip, .upd_mem, .upd_copy, .upd_addr, .upd_data,
  .sts_active, .sts_drained, .sts_ready, .sts_clear,
  .sts_err_valid, .sts_err_double, .sts_err_mem, .sts_err_copy, .sts_err_addr,
  .sts_cnt_single, .sts_cnt_double,
  .bist_start, .bist_done, .bist_fail,
  .test_mode, .test_scan_en, .test_scan_in, .test_scan_out
);
