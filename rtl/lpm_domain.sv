module lpm_domain #(
  parameter int KEY_FIFO_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req0_valid,
  input  logic [63:0] req0_data,
  output logic        req0_ready,
  input  logic        req1_valid,
  input  logic [63:0] req1_data,
  output logic        req1_ready,
  input  logic        req2_valid,
  input  logic [63:0] req2_data,
  output logic        req2_ready,
  input  logic        req3_valid,
  input  logic [63:0] req3_data,
  output logic        req3_ready,
  input  logic        req4_valid,
  input  logic [63:0] req4_data,
  output logic        req4_ready,
  input  logic        req5_valid,
  input  logic [63:0] req5_data,
  output logic        req5_ready,
  input  logic        req6_valid,
  input  logic [63:0] req6_data,
  output logic        req6_ready,
  input  logic        req7_valid,
  input  logic [63:0] req7_data,
  output logic        req7_ready,
  output logic        rsp0_valid,
  output logic [50:0] rsp0_data,
  output logic        rsp1_valid,
  output logic [50:0] rsp1_data,
  output logic        rsp2_valid,
  output logic [50:0] rsp2_data,
  output logic        rsp3_valid,
  output logic [50:0] rsp3_data,
  output logic        rsp4_valid,
  output logic [50:0] rsp4_data,
  output logic        rsp5_valid,
  output logic [50:0] rsp5_data,
  output logic        rsp6_valid,
  output logic [50:0] rsp6_data,
  output logic        rsp7_valid,
  output logic [50:0] rsp7_data,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic        upd_flip,
  input  logic [2:0]  upd_mem,
  input  logic        upd_copy,
  input  logic [7:0]  upd_addr,
  input  logic [63:0] upd_data,
  output logic        sts_active,
  output logic        sts_drained,
  output logic        sts_ready,
  input  logic        sts_clear,
  output logic        sts_err_valid,
  output logic        sts_err_double,
  output logic [2:0]  sts_err_mem,
  output logic        sts_err_copy,
  output logic [7:0]  sts_err_addr,
  output logic [7:0]  sts_cnt_single,
  output logic [7:0]  sts_cnt_double,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        test_mode,
  input  logic        test_scan_en,
  // chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  test_scan_out
);

  typedef enum logic [1:0] {
    CLEAR,
    OPERATE,
    DRAIN,
    MARCH
  } mode_t;

  logic                  reset_n;
  mode_t                 mode;
  mode_t                 mode_next;
  logic [7:0]            clear_address;
  logic                  clearing;
  logic                  serving;
  logic                  open;
  logic                  quiet;
  logic                  march_start;
  logic                  march_running;
  logic                  march_done;

  logic [7:0]            req_valid;
  logic [7:0][63:0]      req_data;
  logic [7:0]            req_ready;
  logic [7:0]            rsp_valid;
  logic [7:0][50:0]      rsp_data;

  logic [7:0]            head_valid;
  logic [7:0]            head_earliest;
  logic [7:0][56:0]      heads;
  logic [7:0]            pop;
  logic [7:0]            port_empty;

  logic                  buffer_empty;
  logic                  active_copy;
  logic [35:0]           issue_meta;
  logic                  issue_valid;
  logic                  issue_write;
  logic                  issue_copy;
  logic                  issue_live;
  logic [15:0]           issue_key;
  logic [2:0]            near_mem;
  logic                  near_copy;
  logic [6:0]            near_node;
  logic [63:0]           near_data;
  logic [2:0]            far_here;
  logic [2:0]            far_copy;
  logic [2:0][7:0]       far_address;
  logic [1:0][63:0]      far_data;
  logic [31:0]           far_result_data;
  logic [7:0]            near_node_address;
  logic [1:0][7:0]       far_node_address;
  logic [31:0]           root_word;
  logic [4:1][63:0]      node_word;
  logic [63:0]           result_word;
  logic [7:0]            far_result_address;

  logic [5:1]            walk_valid;
  logic [5:1]            walk_write;
  logic [5:1]            walk_copy;
  logic [5:1]            walk_live;
  logic [4:1]            walk_descend;
  logic [5:1]            walk_uncorrectable;
  logic [5:1][7:0]       walk_best;
  logic [4:1][6:0]       walk_node;
  logic [15:0]           key_level1;
  logic [11:0]           key_level2;
  logic [7:0]            key_level3;
  logic [3:0]            key_level4;

  logic                  final_valid;
  logic                  final_matched;
  logic                  final_uncorrectable;
  logic [25:0]           final_entry;
  logic [35:0]           final_meta;

  logic [5:0]            single_error;
  logic [5:0]            double_error;
  logic [5:0][7:0]       error_address;
  logic [5:0]            error_copy;
  logic [5:0]            stage_busy;
  logic [5:0][1:0]       stage_copy_busy;
  logic [1:0]            copy_busy;

  logic [5:0]            macro_enable;
  logic [5:0]            macro_write;
  logic [5:0]            macro_read;
  logic [5:0][7:0]       macro_address;
  logic [31:0]           root_wmask;
  logic [31:0]           root_wdata;
  logic [31:0]           root_rdata;
  logic [4:1][63:0]      node_rdata;
  logic [63:0]           result_wmask;
  logic [63:0]           result_wdata;
  logic [63:0]           result_rdata;

  logic                  march_bist_en;
  logic [5:0]            march_select;
  logic                  march_write;
  logic                  march_read;
  logic [7:0]            march_addr;
  logic                  march_background;
  logic                  march_expect_valid;
  logic                  march_expected;
  logic [5:0]            march_mismatch;
  logic [5:0]            bist_en;
  logic [5:0]            bist_enable;
  logic [5:0]            bist_write;
  logic [5:0]            bist_read;
  logic [5:0][7:0]       bist_addr;
  logic [31:0]           root_bist_wdata;
  logic [31:0]           root_bist_wmask;
  logic [5:1][63:0]      bist_wdata;
  logic [5:1][63:0]      bist_wmask;

  lpm_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(reset_n)
  );

  // ports as vectors
  assign req_valid[0] = req0_valid;
  assign req_valid[1] = req1_valid;
  assign req_valid[2] = req2_valid;
  assign req_valid[3] = req3_valid;
  assign req_valid[4] = req4_valid;
  assign req_valid[5] = req5_valid;
  assign req_valid[6] = req6_valid;
  assign req_valid[7] = req7_valid;
  assign req_data[0] = req0_data;
  assign req_data[1] = req1_data;
  assign req_data[2] = req2_data;
  assign req_data[3] = req3_data;
  assign req_data[4] = req4_data;
  assign req_data[5] = req5_data;
  assign req_data[6] = req6_data;
  assign req_data[7] = req7_data;
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];
  assign req4_ready = req_ready[4];
  assign req5_ready = req_ready[5];
  assign req6_ready = req_ready[6];
  assign req7_ready = req_ready[7];
  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp4_valid = rsp_valid[4];
  assign rsp5_valid = rsp_valid[5];
  assign rsp6_valid = rsp_valid[6];
  assign rsp7_valid = rsp_valid[7];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];
  assign rsp2_data = rsp_data[2];
  assign rsp3_data = rsp_data[3];
  assign rsp4_data = rsp_data[4];
  assign rsp5_data = rsp_data[5];
  assign rsp6_data = rsp_data[6];
  assign rsp7_data = rsp_data[7];

  assign test_scan_out = '0;

  // table clear, lookups, drain and BIST
  always_comb begin
    mode_next = mode;
    unique case (mode)
      CLEAR: begin
        if (bist_start)
          mode_next = DRAIN;
        else if (clear_address == 8'd255)
          mode_next = OPERATE;
      end
      OPERATE: begin
        if (bist_start)
          mode_next = DRAIN;
      end
      DRAIN: begin
        if (quiet)
          mode_next = MARCH;
      end
      MARCH: begin
        if (!march_running)
          mode_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode <= CLEAR;
      clear_address <= '0;
      sts_ready <= 1'b0;
      bist_done <= 1'b0;
      sts_active <= 1'b0;
      sts_drained <= 1'b1;
    end else begin
      mode <= mode_next;
      if (mode == CLEAR)
        clear_address <= clear_address + 8'd1;
      else
        clear_address <= '0;
      sts_ready <= mode_next == OPERATE;
      bist_done <= mode_next == OPERATE && march_done;
      sts_active <= active_copy;
      sts_drained <= !(active_copy ? copy_busy[0] : copy_busy[1]);
    end
  end

  assign clearing = mode == CLEAR;
  assign serving = mode == OPERATE || mode == DRAIN;
  assign open = mode_next == OPERATE;
  assign march_start = mode == DRAIN && quiet;

  // the macros are idle once no request, update or access is left ahead of the result read
  assign quiet = port_empty == '1 && buffer_empty && !issue_valid && !issue_write && stage_busy == '0;

  assign copy_busy[1] = (issue_valid && issue_copy) || stage_copy_busy[0][1] || stage_copy_busy[1][1] ||
                        stage_copy_busy[2][1] || stage_copy_busy[3][1] || stage_copy_busy[4][1] ||
                        stage_copy_busy[5][1];
  assign copy_busy[0] = (issue_valid && !issue_copy) || stage_copy_busy[0][0] || stage_copy_busy[1][0] ||
                        stage_copy_busy[2][0] || stage_copy_busy[3][0] || stage_copy_busy[4][0] ||
                        stage_copy_busy[5][0];

  // ports
  for (genvar l = 0; l < 8; l++) begin : g_port
    lpm_key_fifo #(
      .DEPTH(KEY_FIFO_DEPTH)
    ) u_key_fifo (
      .clk          (clk),
      .rst_n        (reset_n),
      .test_scan_en (test_scan_en),
      .open         (open),
      .req_valid    (req_valid[l]),
      .req_data     (req_data[l]),
      .req_ready    (req_ready[l]),
      .pop          (pop[l]),
      .head_valid   (head_valid[l]),
      .head_earliest(head_earliest[l]),
      .head         (heads[l]),
      .empty        (port_empty[l])
    );
  end

  // issue and update buffer
  lpm_issue u_issue (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_scan_en (test_scan_en),
    .serving      (serving),
    .clearing     (clearing),
    .clear_address(clear_address),
    .head_valid   (head_valid),
    .head_earliest(head_earliest),
    .heads        (heads),
    .pop          (pop),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_flip     (upd_flip),
    .upd_mem      (upd_mem),
    .upd_copy     (upd_copy),
    .upd_addr     (upd_addr),
    .upd_data     (upd_data),
    .buffer_empty (buffer_empty),
    .active_copy  (active_copy),
    .issue_meta   (issue_meta),
    .issue_valid  (issue_valid),
    .issue_write  (issue_write),
    .issue_copy   (issue_copy),
    .issue_live   (issue_live),
    .issue_key    (issue_key),
    .root_enable  (macro_enable[0]),
    .root_write   (macro_write[0]),
    .root_address (macro_address[0]),
    .root_wmask   (root_wmask),
    .root_wdata   (root_wdata),
    .near_mem     (near_mem),
    .near_copy    (near_copy),
    .near_node    (near_node),
    .near_data    (near_data),
    .far_here     (far_here),
    .far_copy     (far_copy),
    .far_address  (far_address),
    .far_data     (far_data),
    .far_result_data(far_result_data)
  );

  assign macro_read[0] = issue_valid;

  // addresses that the clear and the write slot put in front of each macro
  assign near_node_address = clearing ? clear_address : {near_copy, near_node};
  assign far_node_address[0] = clearing ? clear_address : {far_copy[0], far_address[0][6:0]};
  assign far_node_address[1] = clearing ? clear_address : {far_copy[1], far_address[1][6:0]};
  assign far_result_address = clearing ? clear_address : far_address[2];

  // walk
  lpm_root_stage u_root_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (issue_valid),
    .in_write         (issue_write),
    .in_copy          (issue_copy),
    .in_live          (issue_live),
    .in_address       (macro_address[0]),
    .in_key           (issue_key),
    .rdata            (root_rdata),
    .out_valid        (walk_valid[1]),
    .out_write        (walk_write[1]),
    .out_copy         (walk_copy[1]),
    .out_live         (walk_live[1]),
    .out_descend      (walk_descend[1]),
    .out_uncorrectable(walk_uncorrectable[1]),
    .out_best         (walk_best[1]),
    .out_node         (walk_node[1]),
    .out_key          (key_level1),
    .single_error     (single_error[0]),
    .double_error     (double_error[0]),
    .error_address    (error_address[0]),
    .copy_busy        (stage_copy_busy[0]),
    .busy             (stage_busy[0]),
    .read_word        (root_word)
  );

  assign error_copy[0] = walk_copy[1];

  lpm_walk_stage #(
    .LEVEL(1)
  ) u_level1_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (walk_valid[1]),
    .in_write         (walk_write[1]),
    .in_copy          (walk_copy[1]),
    .in_live          (walk_live[1]),
    .in_descend       (walk_descend[1]),
    .in_uncorrectable (walk_uncorrectable[1]),
    .in_best          (walk_best[1]),
    .in_node          (walk_node[1]),
    .in_key           (key_level1),
    .clearing         (clearing),
    .forced_address   (near_node_address),
    .write_here       (near_mem == 3'd1),
    .macro_enable     (macro_enable[1]),
    .macro_write      (macro_write[1]),
    .macro_read       (macro_read[1]),
    .macro_address    (macro_address[1]),
    .rdata            (node_rdata[1]),
    .out_valid        (walk_valid[2]),
    .out_write        (walk_write[2]),
    .out_copy         (walk_copy[2]),
    .out_live         (walk_live[2]),
    .out_descend      (walk_descend[2]),
    .out_uncorrectable(walk_uncorrectable[2]),
    .out_best         (walk_best[2]),
    .out_node         (walk_node[2]),
    .out_key          (key_level2),
    .single_error     (single_error[1]),
    .double_error     (double_error[1]),
    .error_address    (error_address[1]),
    .copy_busy        (stage_copy_busy[1]),
    .busy             (stage_busy[1]),
    .read_word        (node_word[1])
  );

  assign error_copy[1] = walk_copy[2];

  lpm_walk_stage #(
    .LEVEL(2)
  ) u_level2_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (walk_valid[2]),
    .in_write         (walk_write[2]),
    .in_copy          (walk_copy[2]),
    .in_live          (walk_live[2]),
    .in_descend       (walk_descend[2]),
    .in_uncorrectable (walk_uncorrectable[2]),
    .in_best          (walk_best[2]),
    .in_node          (walk_node[2]),
    .in_key           (key_level2),
    .clearing         (clearing),
    .forced_address   (near_node_address),
    .write_here       (near_mem == 3'd2),
    .macro_enable     (macro_enable[2]),
    .macro_write      (macro_write[2]),
    .macro_read       (macro_read[2]),
    .macro_address    (macro_address[2]),
    .rdata            (node_rdata[2]),
    .out_valid        (walk_valid[3]),
    .out_write        (walk_write[3]),
    .out_copy         (walk_copy[3]),
    .out_live         (walk_live[3]),
    .out_descend      (walk_descend[3]),
    .out_uncorrectable(walk_uncorrectable[3]),
    .out_best         (walk_best[3]),
    .out_node         (walk_node[3]),
    .out_key          (key_level3),
    .single_error     (single_error[2]),
    .double_error     (double_error[2]),
    .error_address    (error_address[2]),
    .copy_busy        (stage_copy_busy[2]),
    .busy             (stage_busy[2]),
    .read_word        (node_word[2])
  );

  assign error_copy[2] = walk_copy[3];

  lpm_walk_stage #(
    .LEVEL(3)
  ) u_level3_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (walk_valid[3]),
    .in_write         (walk_write[3]),
    .in_copy          (walk_copy[3]),
    .in_live          (walk_live[3]),
    .in_descend       (walk_descend[3]),
    .in_uncorrectable (walk_uncorrectable[3]),
    .in_best          (walk_best[3]),
    .in_node          (walk_node[3]),
    .in_key           (key_level3),
    .clearing         (clearing),
    .forced_address   (far_node_address[0]),
    .write_here       (far_here[0]),
    .macro_enable     (macro_enable[3]),
    .macro_write      (macro_write[3]),
    .macro_read       (macro_read[3]),
    .macro_address    (macro_address[3]),
    .rdata            (node_rdata[3]),
    .out_valid        (walk_valid[4]),
    .out_write        (walk_write[4]),
    .out_copy         (walk_copy[4]),
    .out_live         (walk_live[4]),
    .out_descend      (walk_descend[4]),
    .out_uncorrectable(walk_uncorrectable[4]),
    .out_best         (walk_best[4]),
    .out_node         (walk_node[4]),
    .out_key          (key_level4),
    .single_error     (single_error[3]),
    .double_error     (double_error[3]),
    .error_address    (error_address[3]),
    .copy_busy        (stage_copy_busy[3]),
    .busy             (stage_busy[3]),
    .read_word        (node_word[3])
  );

  assign error_copy[3] = walk_copy[4];

  lpm_walk_stage #(
    .LEVEL(4)
  ) u_level4_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (walk_valid[4]),
    .in_write         (walk_write[4]),
    .in_copy          (walk_copy[4]),
    .in_live          (walk_live[4]),
    .in_descend       (walk_descend[4]),
    .in_uncorrectable (walk_uncorrectable[4]),
    .in_best          (walk_best[4]),
    .in_node          (walk_node[4]),
    .in_key           (key_level4),
    .clearing         (clearing),
    .forced_address   (far_node_address[1]),
    .write_here       (far_here[1]),
    .macro_enable     (macro_enable[4]),
    .macro_write      (macro_write[4]),
    .macro_read       (macro_read[4]),
    .macro_address    (macro_address[4]),
    .rdata            (node_rdata[4]),
    .out_valid        (walk_valid[5]),
    .out_write        (walk_write[5]),
    .out_copy         (walk_copy[5]),
    .out_live         (walk_live[5]),
    .out_descend      (),
    .out_uncorrectable(walk_uncorrectable[5]),
    .out_best         (walk_best[5]),
    .out_node         (),
    .out_key          (),
    .single_error     (single_error[4]),
    .double_error     (double_error[4]),
    .error_address    (error_address[4]),
    .copy_busy        (stage_copy_busy[4]),
    .busy             (stage_busy[4]),
    .read_word        (node_word[4])
  );

  assign error_copy[4] = walk_copy[5];

  lpm_result_stage u_result_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_scan_en     (test_scan_en),
    .in_valid         (walk_valid[5]),
    .in_write         (walk_write[5]),
    .in_copy          (walk_copy[5]),
    .in_live          (walk_live[5]),
    .in_uncorrectable (walk_uncorrectable[5]),
    .in_index         (walk_best[5]),
    .clearing         (clearing),
    .forced_address   (far_result_address),
    .write_here       (far_here[2]),
    .write_copy       (far_copy[2]),
    .write_data       (far_result_data),
    .macro_enable     (macro_enable[5]),
    .macro_write      (macro_write[5]),
    .macro_read       (macro_read[5]),
    .macro_address    (macro_address[5]),
    .macro_wmask      (result_wmask),
    .macro_wdata      (result_wdata),
    .rdata            (result_rdata),
    .out_valid        (final_valid),
    .out_matched      (final_matched),
    .out_uncorrectable(final_uncorrectable),
    .out_entry        (final_entry),
    .single_error     (single_error[5]),
    .double_error     (double_error[5]),
    .error_address    (error_address[5]),
    .error_copy       (error_copy[5]),
    .copy_busy        (stage_copy_busy[5]),
    .busy             (stage_busy[5]),
    .read_word        (result_word)
  );

  // results
  lpm_meta_line u_meta_line (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_scan_en(test_scan_en),
    .write_data  (issue_meta),
    .read_data   (final_meta)
  );

  lpm_respond u_respond (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_scan_en (test_scan_en),
    .valid        (final_valid),
    .matched      (final_matched),
    .uncorrectable(final_uncorrectable),
    .entry        (final_entry),
    .meta         (final_meta),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  // error record
  lpm_error_log u_error_log (
    .clk          (clk),
    .rst_n        (reset_n),
    .clear        (sts_clear),
    .single_error (single_error),
    .double_error (double_error),
    .error_address(error_address),
    .error_copy   (error_copy),
    .err_valid    (sts_err_valid),
    .err_double   (sts_err_double),
    .err_mem      (sts_err_mem),
    .err_copy     (sts_err_copy),
    .err_address  (sts_err_addr),
    .count_single (sts_cnt_single),
    .count_double (sts_cnt_double)
  );

  // memory BIST
  lpm_mbist #(
    .MACROS(6)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (march_start),
    .running     (march_running),
    .done        (march_done),
    .fail        (bist_fail),
    .bist_en     (march_bist_en),
    .select      (march_select),
    .write       (march_write),
    .read        (march_read),
    .addr        (march_addr),
    .background  (march_background),
    .expect_valid(march_expect_valid),
    .expected    (march_expected),
    .mismatch    (march_mismatch)
  );

  lpm_mbist_port #(
    .WIDTH(32)
  ) u_root_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[0]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (root_word),
    .macro_bist_en(bist_en[0]),
    .macro_enable (bist_enable[0]),
    .macro_write  (bist_write[0]),
    .macro_read   (bist_read[0]),
    .macro_addr   (bist_addr[0]),
    .macro_wdata  (root_bist_wdata),
    .macro_wmask  (root_bist_wmask),
    .mismatch     (march_mismatch[0])
  );

  lpm_mbist_port #(
    .WIDTH(64)
  ) u_level1_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[1]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (node_word[1]),
    .macro_bist_en(bist_en[1]),
    .macro_enable (bist_enable[1]),
    .macro_write  (bist_write[1]),
    .macro_read   (bist_read[1]),
    .macro_addr   (bist_addr[1]),
    .macro_wdata  (bist_wdata[1]),
    .macro_wmask  (bist_wmask[1]),
    .mismatch     (march_mismatch[1])
  );

  lpm_mbist_port #(
    .WIDTH(64)
  ) u_level2_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[2]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (node_word[2]),
    .macro_bist_en(bist_en[2]),
    .macro_enable (bist_enable[2]),
    .macro_write  (bist_write[2]),
    .macro_read   (bist_read[2]),
    .macro_addr   (bist_addr[2]),
    .macro_wdata  (bist_wdata[2]),
    .macro_wmask  (bist_wmask[2]),
    .mismatch     (march_mismatch[2])
  );

  lpm_mbist_port #(
    .WIDTH(64)
  ) u_level3_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[3]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (node_word[3]),
    .macro_bist_en(bist_en[3]),
    .macro_enable (bist_enable[3]),
    .macro_write  (bist_write[3]),
    .macro_read   (bist_read[3]),
    .macro_addr   (bist_addr[3]),
    .macro_wdata  (bist_wdata[3]),
    .macro_wmask  (bist_wmask[3]),
    .mismatch     (march_mismatch[3])
  );

  lpm_mbist_port #(
    .WIDTH(64)
  ) u_level4_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[4]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (node_word[4]),
    .macro_bist_en(bist_en[4]),
    .macro_enable (bist_enable[4]),
    .macro_write  (bist_write[4]),
    .macro_read   (bist_read[4]),
    .macro_addr   (bist_addr[4]),
    .macro_wdata  (bist_wdata[4]),
    .macro_wmask  (bist_wmask[4]),
    .mismatch     (march_mismatch[4])
  );

  lpm_mbist_port #(
    .WIDTH(64)
  ) u_result_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (march_bist_en),
    .select       (march_select[5]),
    .write        (march_write),
    .read         (march_read),
    .addr         (march_addr),
    .background   (march_background),
    .expect_valid (march_expect_valid),
    .expected     (march_expected),
    .read_word    (result_word),
    .macro_bist_en(bist_en[5]),
    .macro_enable (bist_enable[5]),
    .macro_write  (bist_write[5]),
    .macro_read   (bist_read[5]),
    .macro_addr   (bist_addr[5]),
    .macro_wdata  (bist_wdata[5]),
    .macro_wmask  (bist_wmask[5]),
    .mismatch     (march_mismatch[5])
  );

  // memories
  lpm_sram #(
    .WIDTH(32)
  ) u_root (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .read       (macro_read[0]),
    .addr       (macro_address[0]),
    .wdata      (root_wdata),
    .wmask      (root_wmask),
    .rdata      (root_rdata),
    .bist_en    (bist_en[0]),
    .bist_enable(bist_enable[0]),
    .bist_write (bist_write[0]),
    .bist_read  (bist_read[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (root_bist_wdata),
    .bist_wmask (root_bist_wmask)
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_level1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .read       (macro_read[1]),
    .addr       (macro_address[1]),
    .wdata      (near_data),
    .wmask      ('1),
    .rdata      (node_rdata[1]),
    .bist_en    (bist_en[1]),
    .bist_enable(bist_enable[1]),
    .bist_write (bist_write[1]),
    .bist_read  (bist_read[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .bist_wmask (bist_wmask[1])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_level2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .read       (macro_read[2]),
    .addr       (macro_address[2]),
    .wdata      (near_data),
    .wmask      ('1),
    .rdata      (node_rdata[2]),
    .bist_en    (bist_en[2]),
    .bist_enable(bist_enable[2]),
    .bist_write (bist_write[2]),
    .bist_read  (bist_read[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .bist_wmask (bist_wmask[2])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_level3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .read       (macro_read[3]),
    .addr       (macro_address[3]),
    .wdata      (far_data[0]),
    .wmask      ('1),
    .rdata      (node_rdata[3]),
    .bist_en    (bist_en[3]),
    .bist_enable(bist_enable[3]),
    .bist_write (bist_write[3]),
    .bist_read  (bist_read[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .bist_wmask (bist_wmask[3])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_level4 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .read       (macro_read[4]),
    .addr       (macro_address[4]),
    .wdata      (far_data[1]),
    .wmask      ('1),
    .rdata      (node_rdata[4]),
    .bist_en    (bist_en[4]),
    .bist_enable(bist_enable[4]),
    .bist_write (bist_write[4]),
    .bist_read  (bist_read[4]),
    .bist_addr  (bist_addr[4]),
    .bist_wdata (bist_wdata[4]),
    .bist_wmask (bist_wmask[4])
  );

  lpm_sram #(
    .WIDTH(64)
  ) u_result (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .read       (macro_read[5]),
    .addr       (macro_address[5]),
    .wdata      (result_wdata),
    .wmask      (result_wmask),
    .rdata      (result_rdata),
    .bist_en    (bist_en[5]),
    .bist_enable(bist_enable[5]),
    .bist_write (bist_write[5]),
    .bist_read  (bist_read[5]),
    .bist_addr  (bist_addr[5]),
    .bist_wdata (bist_wdata[5]),
    .bist_wmask (bist_wmask[5])
  );

endmodule
