module lpm_top (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        presetn,
  input  logic        req0_valid,
  input  logic [63:0] req0_data,
  output logic        req0_ready,
  output logic        rsp0_valid,
  output logic [50:0] rsp0_data,
  input  logic        req1_valid,
  input  logic [63:0] req1_data,
  output logic        req1_ready,
  output logic        rsp1_valid,
  output logic [50:0] rsp1_data,
  input  logic        req2_valid,
  input  logic [63:0] req2_data,
  output logic        req2_ready,
  output logic        rsp2_valid,
  output logic [50:0] rsp2_data,
  input  logic        req3_valid,
  input  logic [63:0] req3_data,
  output logic        req3_ready,
  output logic        rsp3_valid,
  output logic [50:0] rsp3_data,
  input  logic        req4_valid,
  input  logic [63:0] req4_data,
  output logic        req4_ready,
  output logic        rsp4_valid,
  output logic [50:0] rsp4_data,
  input  logic        req5_valid,
  input  logic [63:0] req5_data,
  output logic        req5_ready,
  output logic        rsp5_valid,
  output logic [50:0] rsp5_data,
  input  logic        req6_valid,
  input  logic [63:0] req6_data,
  output logic        req6_ready,
  output logic        rsp6_valid,
  output logic [50:0] rsp6_data,
  input  logic        req7_valid,
  input  logic [63:0] req7_data,
  output logic        req7_ready,
  output logic        rsp7_valid,
  output logic [50:0] rsp7_data,
  input  logic        req8_valid,
  input  logic [63:0] req8_data,
  output logic        req8_ready,
  output logic        rsp8_valid,
  output logic [50:0] rsp8_data,
  input  logic        req9_valid,
  input  logic [63:0] req9_data,
  output logic        req9_ready,
  output logic        rsp9_valid,
  output logic [50:0] rsp9_data,
  input  logic        req10_valid,
  input  logic [63:0] req10_data,
  output logic        req10_ready,
  output logic        rsp10_valid,
  output logic [50:0] rsp10_data,
  input  logic        req11_valid,
  input  logic [63:0] req11_data,
  output logic        req11_ready,
  output logic        rsp11_valid,
  output logic [50:0] rsp11_data,
  input  logic        req12_valid,
  input  logic [63:0] req12_data,
  output logic        req12_ready,
  output logic        rsp12_valid,
  output logic [50:0] rsp12_data,
  input  logic        req13_valid,
  input  logic [63:0] req13_data,
  output logic        req13_ready,
  output logic        rsp13_valid,
  output logic [50:0] rsp13_data,
  input  logic        req14_valid,
  input  logic [63:0] req14_data,
  output logic        req14_ready,
  output logic        rsp14_valid,
  output logic [50:0] rsp14_data,
  input  logic        req15_valid,
  input  logic [63:0] req15_data,
  output logic        req15_ready,
  output logic        rsp15_valid,
  output logic [50:0] rsp15_data,
  input  logic        req16_valid,
  input  logic [63:0] req16_data,
  output logic        req16_ready,
  output logic        rsp16_valid,
  output logic [50:0] rsp16_data,
  input  logic        req17_valid,
  input  logic [63:0] req17_data,
  output logic        req17_ready,
  output logic        rsp17_valid,
  output logic [50:0] rsp17_data,
  input  logic        req18_valid,
  input  logic [63:0] req18_data,
  output logic        req18_ready,
  output logic        rsp18_valid,
  output logic [50:0] rsp18_data,
  input  logic        req19_valid,
  input  logic [63:0] req19_data,
  output logic        req19_ready,
  output logic        rsp19_valid,
  output logic [50:0] rsp19_data,
  input  logic        req20_valid,
  input  logic [63:0] req20_data,
  output logic        req20_ready,
  output logic        rsp20_valid,
  output logic [50:0] rsp20_data,
  input  logic        req21_valid,
  input  logic [63:0] req21_data,
  output logic        req21_ready,
  output logic        rsp21_valid,
  output logic [50:0] rsp21_data,
  input  logic        req22_valid,
  input  logic [63:0] req22_data,
  output logic        req22_ready,
  output logic        rsp22_valid,
  output logic [50:0] rsp22_data,
  input  logic        req23_valid,
  input  logic [63:0] req23_data,
  output logic        req23_ready,
  output logic        rsp23_valid,
  output logic [50:0] rsp23_data,
  input  logic        req24_valid,
  input  logic [63:0] req24_data,
  output logic        req24_ready,
  output logic        rsp24_valid,
  output logic [50:0] rsp24_data,
  input  logic        req25_valid,
  input  logic [63:0] req25_data,
  output logic        req25_ready,
  output logic        rsp25_valid,
  output logic [50:0] rsp25_data,
  input  logic        req26_valid,
  input  logic [63:0] req26_data,
  output logic        req26_ready,
  output logic        rsp26_valid,
  output logic [50:0] rsp26_data,
  input  logic        req27_valid,
  input  logic [63:0] req27_data,
  output logic        req27_ready,
  output logic        rsp27_valid,
  output logic [50:0] rsp27_data,
  input  logic        req28_valid,
  input  logic [63:0] req28_data,
  output logic        req28_ready,
  output logic        rsp28_valid,
  output logic [50:0] rsp28_data,
  input  logic        req29_valid,
  input  logic [63:0] req29_data,
  output logic        req29_ready,
  output logic        rsp29_valid,
  output logic [50:0] rsp29_data,
  input  logic        req30_valid,
  input  logic [63:0] req30_data,
  output logic        req30_ready,
  output logic        rsp30_valid,
  output logic [50:0] rsp30_data,
  input  logic        req31_valid,
  input  logic [63:0] req31_data,
  output logic        req31_ready,
  output logic        rsp31_valid,
  output logic [50:0] rsp31_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        test_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] test_scan_out,
  input  logic        test_mbist_start,
  output logic        test_mbist_done,
  output logic        test_mbist_fail
);

  logic        core_clock;
  logic        apb_clock;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        scan_rst_n;

  logic [3:0]  upd_valid;
  logic [3:0]  upd_ready;
  logic [3:0]  upd_flip;
  logic [2:0]  upd_mem [4];
  logic [3:0]  upd_copy;
  logic [7:0]  upd_addr [4];
  logic [63:0] upd_data [4];
  logic [3:0]  sts_active;
  logic [3:0]  sts_drained;
  logic [3:0]  sts_ready;
  logic [3:0]  sts_clear;
  logic [3:0]  sts_err_valid;
  logic [3:0]  sts_err_double;
  logic [2:0]  sts_err_mem [4];
  logic [3:0]  sts_err_copy;
  logic [7:0]  sts_err_addr [4];
  logic [7:0]  sts_cnt_single [4];
  logic [7:0]  sts_cnt_double [4];
  logic [3:0]  domain_bist_done;
  logic [3:0]  domain_bist_fail;

  logic        cmd_start;
  logic [2:0]  cmd_op;
  logic [1:0]  cmd_domain;
  logic [31:0] cmd_prefix;
  logic [5:0]  cmd_length;
  logic [25:0] cmd_result;
  logic [3:0]  dom_busy;
  logic [3:0]  dom_done;
  logic [2:0]  dom_code [4];
  logic [7:0]  route_count [4];
  logic [31:0] lost_prefix;
  logic [5:0]  lost_length;
  logic [1:0]  lost_domain;
  logic        lost_any;
  logic        inject_arm;
  logic [2:0]  inject_mem;
  logic        inject_copy;
  logic [7:0]  inject_addr;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_double;
  logic [1:0]  inject_domain;
  logic        inject_armed;
  logic [7:0]  store_corrected [4];
  logic [7:0]  store_uncorrectable [4];
  logic        engine_idle;

  logic [3:0]  store_enable;
  logic [3:0]  store_write;
  logic [3:0]  store_read;
  logic [7:0]  store_addr [4];
  logic [63:0] store_wdata [4];
  logic [63:0] store_rdata [4];
  logic        store_bist_en [4];
  logic        store_bist_enable [4];
  logic        store_bist_write [4];
  logic        store_bist_read [4];
  logic [7:0]  store_bist_addr [4];
  logic [63:0] store_bist_wdata [4];
  logic [63:0] store_bist_wmask [4];
  logic        store_bist_done;
  logic        store_bist_fail;

  logic        cross_access;
  logic [9:0]  cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_finish;
  logic        cross_error;
  logic [31:0] cross_rdata;
  logic        apb_out_of_reset;
  logic        core_out_of_reset;
  logic        core_up;
  logic        core_available;
  logic        request;
  logic [9:0]  command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        available;

  logic        bist_apb_start;
  logic        bist_test_start;
  logic        bist_starting;
  logic        bist_request;
  logic        bist_launch;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  bist_fail_domain;
  logic        bist_fail_store;

  // clocks and resets
  lpm_clock_mux u_core_clock_mux (
    .clk_func   (clk_core),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (core_clock)
  );

  lpm_clock_mux u_apb_clock_mux (
    .clk_func   (pclk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (apb_clock)
  );

  lpm_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  lpm_reset_sync u_apb_reset_sync (
    .clk      (apb_clock),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // the test interface releases on the test clock, so a stopped scan_clk holds it in reset
  lpm_reset_sync u_scan_reset_sync (
    .clk      (scan_clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(scan_rst_n)
  );

  // lookup partitions
  lpm_domain u_domain0 (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .req0_valid    (req0_valid),
    .req0_data     (req0_data),
    .req0_ready    (req0_ready),
    .req1_valid    (req1_valid),
    .req1_data     (req1_data),
    .req1_ready    (req1_ready),
    .req2_valid    (req2_valid),
    .req2_data     (req2_data),
    .req2_ready    (req2_ready),
    .req3_valid    (req3_valid),
    .req3_data     (req3_data),
    .req3_ready    (req3_ready),
    .req4_valid    (req4_valid),
    .req4_data     (req4_data),
    .req4_ready    (req4_ready),
    .req5_valid    (req5_valid),
    .req5_data     (req5_data),
    .req5_ready    (req5_ready),
    .req6_valid    (req6_valid),
    .req6_data     (req6_data),
    .req6_ready    (req6_ready),
    .req7_valid    (req7_valid),
    .req7_data     (req7_data),
    .req7_ready    (req7_ready),
    .rsp0_valid    (rsp0_valid),
    .rsp0_data     (rsp0_data),
    .rsp1_valid    (rsp1_valid),
    .rsp1_data     (rsp1_data),
    .rsp2_valid    (rsp2_valid),
    .rsp2_data     (rsp2_data),
    .rsp3_valid    (rsp3_valid),
    .rsp3_data     (rsp3_data),
    .rsp4_valid    (rsp4_valid),
    .rsp4_data     (rsp4_data),
    .rsp5_valid    (rsp5_valid),
    .rsp5_data     (rsp5_data),
    .rsp6_valid    (rsp6_valid),
    .rsp6_data     (rsp6_data),
    .rsp7_valid    (rsp7_valid),
    .rsp7_data     (rsp7_data),
    .upd_valid     (upd_valid[0]),
    .upd_ready     (upd_ready[0]),
    .upd_flip      (upd_flip[0]),
    .upd_mem       (upd_mem[0]),
    .upd_copy      (upd_copy[0]),
    .upd_addr      (upd_addr[0]),
    .upd_data      (upd_data[0]),
    .sts_active    (sts_active[0]),
    .sts_drained   (sts_drained[0]),
    .sts_ready     (sts_ready[0]),
    .sts_clear     (sts_clear[0]),
    .sts_err_valid (sts_err_valid[0]),
    .sts_err_double(sts_err_double[0]),
    .sts_err_mem   (sts_err_mem[0]),
    .sts_err_copy  (sts_err_copy[0]),
    .sts_err_addr  (sts_err_addr[0]),
    .sts_cnt_single(sts_cnt_single[0]),
    .sts_cnt_double(sts_cnt_double[0]),
    .bist_start    (bist_launch),
    .bist_done     (domain_bist_done[0]),
    .bist_fail     (domain_bist_fail[0]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[3:0]),
    .test_scan_out (test_scan_out[3:0])
  );

  lpm_domain u_domain1 (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .req0_valid    (req8_valid),
    .req0_data     (req8_data),
    .req0_ready    (req8_ready),
    .req1_valid    (req9_valid),
    .req1_data     (req9_data),
    .req1_ready    (req9_ready),
    .req2_valid    (req10_valid),
    .req2_data     (req10_data),
    .req2_ready    (req10_ready),
    .req3_valid    (req11_valid),
    .req3_data     (req11_data),
    .req3_ready    (req11_ready),
    .req4_valid    (req12_valid),
    .req4_data     (req12_data),
    .req4_ready    (req12_ready),
    .req5_valid    (req13_valid),
    .req5_data     (req13_data),
    .req5_ready    (req13_ready),
    .req6_valid    (req14_valid),
    .req6_data     (req14_data),
    .req6_ready    (req14_ready),
    .req7_valid    (req15_valid),
    .req7_data     (req15_data),
    .req7_ready    (req15_ready),
    .rsp0_valid    (rsp8_valid),
    .rsp0_data     (rsp8_data),
    .rsp1_valid    (rsp9_valid),
    .rsp1_data     (rsp9_data),
    .rsp2_valid    (rsp10_valid),
    .rsp2_data     (rsp10_data),
    .rsp3_valid    (rsp11_valid),
    .rsp3_data     (rsp11_data),
    .rsp4_valid    (rsp12_valid),
    .rsp4_data     (rsp12_data),
    .rsp5_valid    (rsp13_valid),
    .rsp5_data     (rsp13_data),
    .rsp6_valid    (rsp14_valid),
    .rsp6_data     (rsp14_data),
    .rsp7_valid    (rsp15_valid),
    .rsp7_data     (rsp15_data),
    .upd_valid     (upd_valid[1]),
    .upd_ready     (upd_ready[1]),
    .upd_flip      (upd_flip[1]),
    .upd_mem       (upd_mem[1]),
    .upd_copy      (upd_copy[1]),
    .upd_addr      (upd_addr[1]),
    .upd_data      (upd_data[1]),
    .sts_active    (sts_active[1]),
    .sts_drained   (sts_drained[1]),
    .sts_ready     (sts_ready[1]),
    .sts_clear     (sts_clear[1]),
    .sts_err_valid (sts_err_valid[1]),
    .sts_err_double(sts_err_double[1]),
    .sts_err_mem   (sts_err_mem[1]),
    .sts_err_copy  (sts_err_copy[1]),
    .sts_err_addr  (sts_err_addr[1]),
    .sts_cnt_single(sts_cnt_single[1]),
    .sts_cnt_double(sts_cnt_double[1]),
    .bist_start    (bist_launch),
    .bist_done     (domain_bist_done[1]),
    .bist_fail     (domain_bist_fail[1]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[7:4]),
    .test_scan_out (test_scan_out[7:4])
  );

  lpm_domain u_domain2 (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .req0_valid    (req16_valid),
    .req0_data     (req16_data),
    .req0_ready    (req16_ready),
    .req1_valid    (req17_valid),
    .req1_data     (req17_data),
    .req1_ready    (req17_ready),
    .req2_valid    (req18_valid),
    .req2_data     (req18_data),
    .req2_ready    (req18_ready),
    .req3_valid    (req19_valid),
    .req3_data     (req19_data),
    .req3_ready    (req19_ready),
    .req4_valid    (req20_valid),
    .req4_data     (req20_data),
    .req4_ready    (req20_ready),
    .req5_valid    (req21_valid),
    .req5_data     (req21_data),
    .req5_ready    (req21_ready),
    .req6_valid    (req22_valid),
    .req6_data     (req22_data),
    .req6_ready    (req22_ready),
    .req7_valid    (req23_valid),
    .req7_data     (req23_data),
    .req7_ready    (req23_ready),
    .rsp0_valid    (rsp16_valid),
    .rsp0_data     (rsp16_data),
    .rsp1_valid    (rsp17_valid),
    .rsp1_data     (rsp17_data),
    .rsp2_valid    (rsp18_valid),
    .rsp2_data     (rsp18_data),
    .rsp3_valid    (rsp19_valid),
    .rsp3_data     (rsp19_data),
    .rsp4_valid    (rsp20_valid),
    .rsp4_data     (rsp20_data),
    .rsp5_valid    (rsp21_valid),
    .rsp5_data     (rsp21_data),
    .rsp6_valid    (rsp22_valid),
    .rsp6_data     (rsp22_data),
    .rsp7_valid    (rsp23_valid),
    .rsp7_data     (rsp23_data),
    .upd_valid     (upd_valid[2]),
    .upd_ready     (upd_ready[2]),
    .upd_flip      (upd_flip[2]),
    .upd_mem       (upd_mem[2]),
    .upd_copy      (upd_copy[2]),
    .upd_addr      (upd_addr[2]),
    .upd_data      (upd_data[2]),
    .sts_active    (sts_active[2]),
    .sts_drained   (sts_drained[2]),
    .sts_ready     (sts_ready[2]),
    .sts_clear     (sts_clear[2]),
    .sts_err_valid (sts_err_valid[2]),
    .sts_err_double(sts_err_double[2]),
    .sts_err_mem   (sts_err_mem[2]),
    .sts_err_copy  (sts_err_copy[2]),
    .sts_err_addr  (sts_err_addr[2]),
    .sts_cnt_single(sts_cnt_single[2]),
    .sts_cnt_double(sts_cnt_double[2]),
    .bist_start    (bist_launch),
    .bist_done     (domain_bist_done[2]),
    .bist_fail     (domain_bist_fail[2]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[11:8]),
    .test_scan_out (test_scan_out[11:8])
  );

  lpm_domain u_domain3 (
    .clk           (core_clock),
    .rst_n         (rst_core_n),
    .req0_valid    (req24_valid),
    .req0_data     (req24_data),
    .req0_ready    (req24_ready),
    .req1_valid    (req25_valid),
    .req1_data     (req25_data),
    .req1_ready    (req25_ready),
    .req2_valid    (req26_valid),
    .req2_data     (req26_data),
    .req2_ready    (req26_ready),
    .req3_valid    (req27_valid),
    .req3_data     (req27_data),
    .req3_ready    (req27_ready),
    .req4_valid    (req28_valid),
    .req4_data     (req28_data),
    .req4_ready    (req28_ready),
    .req5_valid    (req29_valid),
    .req5_data     (req29_data),
    .req5_ready    (req29_ready),
    .req6_valid    (req30_valid),
    .req6_data     (req30_data),
    .req6_ready    (req30_ready),
    .req7_valid    (req31_valid),
    .req7_data     (req31_data),
    .req7_ready    (req31_ready),
    .rsp0_valid    (rsp24_valid),
    .rsp0_data     (rsp24_data),
    .rsp1_valid    (rsp25_valid),
    .rsp1_data     (rsp25_data),
    .rsp2_valid    (rsp26_valid),
    .rsp2_data     (rsp26_data),
    .rsp3_valid    (rsp27_valid),
    .rsp3_data     (rsp27_data),
    .rsp4_valid    (rsp28_valid),
    .rsp4_data     (rsp28_data),
    .rsp5_valid    (rsp29_valid),
    .rsp5_data     (rsp29_data),
    .rsp6_valid    (rsp30_valid),
    .rsp6_data     (rsp30_data),
    .rsp7_valid    (rsp31_valid),
    .rsp7_data     (rsp31_data),
    .upd_valid     (upd_valid[3]),
    .upd_ready     (upd_ready[3]),
    .upd_flip      (upd_flip[3]),
    .upd_mem       (upd_mem[3]),
    .upd_copy      (upd_copy[3]),
    .upd_addr      (upd_addr[3]),
    .upd_data      (upd_data[3]),
    .sts_active    (sts_active[3]),
    .sts_drained   (sts_drained[3]),
    .sts_ready     (sts_ready[3]),
    .sts_clear     (sts_clear[3]),
    .sts_err_valid (sts_err_valid[3]),
    .sts_err_double(sts_err_double[3]),
    .sts_err_mem   (sts_err_mem[3]),
    .sts_err_copy  (sts_err_copy[3]),
    .sts_err_addr  (sts_err_addr[3]),
    .sts_cnt_single(sts_cnt_single[3]),
    .sts_cnt_double(sts_cnt_double[3]),
    .bist_start    (bist_launch),
    .bist_done     (domain_bist_done[3]),
    .bist_fail     (domain_bist_fail[3]),
    .test_mode     (test_mode),
    .test_scan_en  (test_scan_en),
    .test_scan_in  (test_scan_in[15:12]),
    .test_scan_out (test_scan_out[15:12])
  );

  // the top's own chains are stitched by the layout flow
  assign test_scan_out[19:16] = '0;

  // update engine and route stores
  lpm_update_engine u_engine (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .cmd_start          (cmd_start),
    .cmd_op             (cmd_op),
    .cmd_domain         (cmd_domain),
    .cmd_prefix         (cmd_prefix),
    .cmd_length         (cmd_length),
    .cmd_result         (cmd_result),
    .dom_busy           (dom_busy),
    .dom_done           (dom_done),
    .dom_code           (dom_code),
    .route_count        (route_count),
    .lost_prefix        (lost_prefix),
    .lost_length        (lost_length),
    .lost_domain        (lost_domain),
    .lost_any           (lost_any),
    .inject_arm         (inject_arm),
    .inject_mem         (inject_mem),
    .inject_copy        (inject_copy),
    .inject_addr        (inject_addr),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .inject_double      (inject_double),
    .inject_domain      (inject_domain),
    .inject_armed       (inject_armed),
    .store_corrected    (store_corrected),
    .store_uncorrectable(store_uncorrectable),
    .bist_request       (bist_request),
    .engine_idle        (engine_idle),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_read         (store_read),
    .store_addr         (store_addr),
    .store_wdata        (store_wdata),
    .store_rdata        (store_rdata),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_flip           (upd_flip),
    .upd_mem            (upd_mem),
    .upd_copy           (upd_copy),
    .upd_addr           (upd_addr),
    .upd_data           (upd_data),
    .sts_active         (sts_active),
    .sts_drained        (sts_drained)
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_store0 (
    .clk        (core_clock),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .read       (store_read[0]),
    .addr       (store_addr[0]),
    .wdata      (store_wdata[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (store_rdata[0]),
    .bist_en    (store_bist_en[0]),
    .bist_enable(store_bist_enable[0]),
    .bist_write (store_bist_write[0]),
    .bist_read  (store_bist_read[0]),
    .bist_addr  (store_bist_addr[0]),
    .bist_wdata (store_bist_wdata[0]),
    .bist_wmask (store_bist_wmask[0])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_store1 (
    .clk        (core_clock),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .read       (store_read[1]),
    .addr       (store_addr[1]),
    .wdata      (store_wdata[1]),
    .wmask      ({64{1'b1}}),
    .rdata      (store_rdata[1]),
    .bist_en    (store_bist_en[1]),
    .bist_enable(store_bist_enable[1]),
    .bist_write (store_bist_write[1]),
    .bist_read  (store_bist_read[1]),
    .bist_addr  (store_bist_addr[1]),
    .bist_wdata (store_bist_wdata[1]),
    .bist_wmask (store_bist_wmask[1])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_store2 (
    .clk        (core_clock),
    .enable     (store_enable[2]),
    .write      (store_write[2]),
    .read       (store_read[2]),
    .addr       (store_addr[2]),
    .wdata      (store_wdata[2]),
    .wmask      ({64{1'b1}}),
    .rdata      (store_rdata[2]),
    .bist_en    (store_bist_en[2]),
    .bist_enable(store_bist_enable[2]),
    .bist_write (store_bist_write[2]),
    .bist_read  (store_bist_read[2]),
    .bist_addr  (store_bist_addr[2]),
    .bist_wdata (store_bist_wdata[2]),
    .bist_wmask (store_bist_wmask[2])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_store3 (
    .clk        (core_clock),
    .enable     (store_enable[3]),
    .write      (store_write[3]),
    .read       (store_read[3]),
    .addr       (store_addr[3]),
    .wdata      (store_wdata[3]),
    .wmask      ({64{1'b1}}),
    .rdata      (store_rdata[3]),
    .bist_en    (store_bist_en[3]),
    .bist_enable(store_bist_enable[3]),
    .bist_write (store_bist_write[3]),
    .bist_read  (store_bist_read[3]),
    .bist_addr  (store_bist_addr[3]),
    .bist_wdata (store_bist_wdata[3]),
    .bist_wmask (store_bist_wmask[3])
  );

  lpm_store_bist u_store_bist (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .start      (bist_launch),
    .done       (store_bist_done),
    .fail       (store_bist_fail),
    .store_rdata(store_rdata),
    .bist_en    (store_bist_en),
    .bist_enable(store_bist_enable),
    .bist_write (store_bist_write),
    .bist_read  (store_bist_read),
    .bist_addr  (store_bist_addr),
    .bist_wdata (store_bist_wdata),
    .bist_wmask (store_bist_wmask)
  );

  // APB and its crossing to the core
  lpm_apb_block u_apb_block (
    .clk           (apb_clock),
    .rst_n         (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cross_access  (cross_access),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_finish  (cross_finish),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata),
    .core_up       (core_up),
    .core_available(core_available)
  );

  lpm_cross_pclk u_cross_pclk (
    .clk                (apb_clock),
    .rst_n              (apb_rst_n),
    .core_out_of_reset  (core_out_of_reset),
    .apb_out_of_reset   (apb_out_of_reset),
    .core_flag_available(available),
    .access             (cross_access),
    .access_addr        (cross_addr),
    .access_write       (cross_write),
    .access_wdata       (cross_wdata),
    .finish             (cross_finish),
    .finish_error       (cross_error),
    .finish_rdata       (cross_rdata),
    .core_up            (core_up),
    .core_available     (core_available),
    .request            (request),
    .command_addr       (command_addr),
    .command_write      (command_write),
    .command_wdata      (command_wdata),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  lpm_cross_core u_cross_core (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .apb_out_of_reset (apb_out_of_reset),
    .core_out_of_reset(core_out_of_reset),
    .request          (request),
    .acknowledge      (acknowledge),
    .response_error   (response_error),
    .response_rdata   (response_rdata),
    .access           (access),
    .access_error     (access_error),
    .access_rdata     (access_rdata)
  );

  lpm_core_regs u_core_regs (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .access             (access),
    .access_addr        (command_addr),
    .access_write       (command_write),
    .access_wdata       (command_wdata),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .available          (available),
    .cmd_start          (cmd_start),
    .cmd_op             (cmd_op),
    .cmd_domain         (cmd_domain),
    .cmd_prefix         (cmd_prefix),
    .cmd_length         (cmd_length),
    .cmd_result         (cmd_result),
    .dom_busy           (dom_busy),
    .dom_done           (dom_done),
    .dom_code           (dom_code),
    .route_count        (route_count),
    .lost_prefix        (lost_prefix),
    .lost_length        (lost_length),
    .lost_domain        (lost_domain),
    .lost_any           (lost_any),
    .inject_arm         (inject_arm),
    .inject_mem         (inject_mem),
    .inject_copy        (inject_copy),
    .inject_addr        (inject_addr),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .inject_double      (inject_double),
    .inject_domain      (inject_domain),
    .inject_armed       (inject_armed),
    .store_corrected    (store_corrected),
    .store_uncorrectable(store_uncorrectable),
    .sts_active         (sts_active),
    .sts_ready          (sts_ready),
    .sts_clear          (sts_clear),
    .sts_err_valid      (sts_err_valid),
    .sts_err_double     (sts_err_double),
    .sts_err_mem        (sts_err_mem),
    .sts_err_copy       (sts_err_copy),
    .sts_err_addr       (sts_err_addr),
    .sts_cnt_single     (sts_cnt_single),
    .sts_cnt_double     (sts_cnt_double),
    .bist_start         (bist_apb_start),
    .bist_starting      (bist_starting),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_domain   (bist_fail_domain),
    .bist_fail_store    (bist_fail_store)
  );

  // memory BIST
  lpm_bist_sequencer u_bist_sequencer (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .apb_start       (bist_apb_start),
    .test_start_level(bist_test_start),
    .start           (bist_starting),
    .bist_request    (bist_request),
    .engine_idle     (engine_idle),
    .launch          (bist_launch),
    .domain_done     (domain_bist_done),
    .domain_fail     (domain_bist_fail),
    .store_done      (store_bist_done),
    .store_fail      (store_bist_fail),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_domain     (bist_fail_domain),
    .fail_store      (bist_fail_store)
  );

  lpm_test_interface u_test_interface (
    .clk             (scan_clk),
    .rst_n           (scan_rst_n),
    .test_mbist_start(test_mbist_start),
    .start_level     (bist_test_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

endmodule
