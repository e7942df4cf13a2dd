`timescale 1ns/1ps

module lpm_top_tb;
  import lpm_model_pkg::*;
  import lpm_macro_pkg::*;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_CMD         = 12'h008;
  localparam logic [11:0] REG_CMD_PREFIX  = 12'h00c;
  localparam logic [11:0] REG_CMD_LENGTH  = 12'h010;
  localparam logic [11:0] REG_CMD_RESULT  = 12'h014;
  localparam logic [11:0] REG_CMD_STATUS  = 12'h018;
  localparam logic [11:0] REG_LOST_PREFIX = 12'h01c;
  localparam logic [11:0] REG_LOST_INFO   = 12'h020;
  localparam logic [11:0] REG_INJECT      = 12'h024;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h070;
  localparam logic [11:0] REG_BIST_STATUS = 12'h074;
  localparam logic [31:0] ID_VALUE        = 32'h4c50_4d01;

  localparam int OP_ADD     = 1;
  localparam int OP_DELETE  = 2;
  localparam int OP_DEFAULT = 3;
  localparam int OP_REFRESH = 4;
  localparam int OP_LOAD    = 5;

  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY      = 22;

  // The pclk half learns of a core reset through two flops, so a transfer whose response was already
  // on its way may still end normally up to the second pclk edge after the reset.
  localparam realtime CORE_RESET_SEEN_NS = 40;

  function automatic logic [11:0] dom_status(int domain);
    return 12'h030 + 12'(16 * domain);
  endfunction

  function automatic logic [11:0] dom_error(int domain);
    return 12'h034 + 12'(16 * domain);
  endfunction

  function automatic logic [11:0] dom_count(int domain);
    return 12'h038 + 12'(16 * domain);
  endfunction

  function automatic logic [11:0] dom_store(int domain);
    return 12'h03c + 12'(16 * domain);
  endfunction

  // clocks

  real  core_period = 6.667;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit   scan_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #10 pclk = ~pclk;

  // scan_clk is held low while stopped
  initial forever begin
    #20;
    scan_clk = scan_running ? ~scan_clk : 1'b0;
  end

  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // design under test

  logic        rst_core_n = 1'b1;
  logic        presetn = 1'b1;
  logic        req_valid [32];
  logic [63:0] req_data [32];
  logic        req_ready [32];
  logic        rsp_valid [32];
  logic [50:0] rsp_data [32];
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [19:0] test_scan_in = '0;
  logic [19:0] test_scan_out;
  logic        test_mbist_start = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  lpm_top dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .presetn(presetn),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req0_ready(req_ready[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req1_ready(req_ready[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req2_ready(req_ready[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .req3_ready(req_ready[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .req4_valid(req_valid[4]),
    .req4_data(req_data[4]),
    .req4_ready(req_ready[4]),
    .rsp4_valid(rsp_valid[4]),
    .rsp4_data(rsp_data[4]),
    .req5_valid(req_valid[5]),
    .req5_data(req_data[5]),
    .req5_ready(req_ready[5]),
    .rsp5_valid(rsp_valid[5]),
    .rsp5_data(rsp_data[5]),
    .req6_valid(req_valid[6]),
    .req6_data(req_data[6]),
    .req6_ready(req_ready[6]),
    .rsp6_valid(rsp_valid[6]),
    .rsp6_data(rsp_data[6]),
    .req7_valid(req_valid[7]),
    .req7_data(req_data[7]),
    .req7_ready(req_ready[7]),
    .rsp7_valid(rsp_valid[7]),
    .rsp7_data(rsp_data[7]),
    .req8_valid(req_valid[8]),
    .req8_data(req_data[8]),
    .req8_ready(req_ready[8]),
    .rsp8_valid(rsp_valid[8]),
    .rsp8_data(rsp_data[8]),
    .req9_valid(req_valid[9]),
    .req9_data(req_data[9]),
    .req9_ready(req_ready[9]),
    .rsp9_valid(rsp_valid[9]),
    .rsp9_data(rsp_data[9]),
    .req10_valid(req_valid[10]),
    .req10_data(req_data[10]),
    .req10_ready(req_ready[10]),
    .rsp10_valid(rsp_valid[10]),
    .rsp10_data(rsp_data[10]),
    .req11_valid(req_valid[11]),
    .req11_data(req_data[11]),
    .req11_ready(req_ready[11]),
    .rsp11_valid(rsp_valid[11]),
    .rsp11_data(rsp_data[11]),
    .req12_valid(req_valid[12]),
    .req12_data(req_data[12]),
    .req12_ready(req_ready[12]),
    .rsp12_valid(rsp_valid[12]),
    .rsp12_data(rsp_data[12]),
    .req13_valid(req_valid[13]),
    .req13_data(req_data[13]),
    .req13_ready(req_ready[13]),
    .rsp13_valid(rsp_valid[13]),
    .rsp13_data(rsp_data[13]),
    .req14_valid(req_valid[14]),
    .req14_data(req_data[14]),
    .req14_ready(req_ready[14]),
    .rsp14_valid(rsp_valid[14]),
    .rsp14_data(rsp_data[14]),
    .req15_valid(req_valid[15]),
    .req15_data(req_data[15]),
    .req15_ready(req_ready[15]),
    .rsp15_valid(rsp_valid[15]),
    .rsp15_data(rsp_data[15]),
    .req16_valid(req_valid[16]),
    .req16_data(req_data[16]),
    .req16_ready(req_ready[16]),
    .rsp16_valid(rsp_valid[16]),
    .rsp16_data(rsp_data[16]),
    .req17_valid(req_valid[17]),
    .req17_data(req_data[17]),
    .req17_ready(req_ready[17]),
    .rsp17_valid(rsp_valid[17]),
    .rsp17_data(rsp_data[17]),
    .req18_valid(req_valid[18]),
    .req18_data(req_data[18]),
    .req18_ready(req_ready[18]),
    .rsp18_valid(rsp_valid[18]),
    .rsp18_data(rsp_data[18]),
    .req19_valid(req_valid[19]),
    .req19_data(req_data[19]),
    .req19_ready(req_ready[19]),
    .rsp19_valid(rsp_valid[19]),
    .rsp19_data(rsp_data[19]),
    .req20_valid(req_valid[20]),
    .req20_data(req_data[20]),
    .req20_ready(req_ready[20]),
    .rsp20_valid(rsp_valid[20]),
    .rsp20_data(rsp_data[20]),
    .req21_valid(req_valid[21]),
    .req21_data(req_data[21]),
    .req21_ready(req_ready[21]),
    .rsp21_valid(rsp_valid[21]),
    .rsp21_data(rsp_data[21]),
    .req22_valid(req_valid[22]),
    .req22_data(req_data[22]),
    .req22_ready(req_ready[22]),
    .rsp22_valid(rsp_valid[22]),
    .rsp22_data(rsp_data[22]),
    .req23_valid(req_valid[23]),
    .req23_data(req_data[23]),
    .req23_ready(req_ready[23]),
    .rsp23_valid(rsp_valid[23]),
    .rsp23_data(rsp_data[23]),
    .req24_valid(req_valid[24]),
    .req24_data(req_data[24]),
    .req24_ready(req_ready[24]),
    .rsp24_valid(rsp_valid[24]),
    .rsp24_data(rsp_data[24]),
    .req25_valid(req_valid[25]),
    .req25_data(req_data[25]),
    .req25_ready(req_ready[25]),
    .rsp25_valid(rsp_valid[25]),
    .rsp25_data(rsp_data[25]),
    .req26_valid(req_valid[26]),
    .req26_data(req_data[26]),
    .req26_ready(req_ready[26]),
    .rsp26_valid(rsp_valid[26]),
    .rsp26_data(rsp_data[26]),
    .req27_valid(req_valid[27]),
    .req27_data(req_data[27]),
    .req27_ready(req_ready[27]),
    .rsp27_valid(rsp_valid[27]),
    .rsp27_data(rsp_data[27]),
    .req28_valid(req_valid[28]),
    .req28_data(req_data[28]),
    .req28_ready(req_ready[28]),
    .rsp28_valid(rsp_valid[28]),
    .rsp28_data(rsp_data[28]),
    .req29_valid(req_valid[29]),
    .req29_data(req_data[29]),
    .req29_ready(req_ready[29]),
    .rsp29_valid(rsp_valid[29]),
    .rsp29_data(rsp_data[29]),
    .req30_valid(req_valid[30]),
    .req30_data(req_data[30]),
    .req30_ready(req_ready[30]),
    .rsp30_valid(rsp_valid[30]),
    .rsp30_data(rsp_data[30]),
    .req31_valid(req_valid[31]),
    .req31_data(req_data[31]),
    .req31_ready(req_ready[31]),
    .rsp31_valid(rsp_valid[31]),
    .rsp31_data(rsp_data[31]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_mbist_start(test_mbist_start),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  // failures

  int    errors = 0;
  bit    judging = 1'b0;
  bit    verbose = 1'b0;
  string test_name = "directed";

  function automatic void fail(string message);
    if (errors >= 10)
      return;
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // per-domain reference state

  lpm_domain_model model [4];
  lpm_domain_model target [4];
  lpm_memory_image image [4];
  bit              use_image [4];
  bit              command_active [4];
  bit              forbid_flip [4];
  int              serial [4];
  int              done_serial [4];
  longint          first_new [4];
  int              old_only [4];
  int              new_only [4];
  int              active_copy [4];
  int              expect_single [4];
  int              expect_double [4];
  bit              record_valid [4];
  table_error_t    record [4];
  bit              store_faults [4];
  logic [31:0]     focus_prefix [4][$];
  int              focus_length [4][$];
  int              core_epoch = 0;
  longint          core_release_cycle = 0;
  realtime         core_reset_time = -1;
  int              apb_resets = 0;

  function automatic lpm_domain_model copy_model(lpm_domain_model original);
    lpm_domain_model duplicate;
    duplicate = new original;
    return duplicate;
  endfunction

  function automatic void clear_domain(int domain);
    model[domain] = new;
    target[domain] = model[domain];
    command_active[domain] = 1'b0;
    forbid_flip[domain] = 1'b0;
    serial[domain]++;
    done_serial[domain] = serial[domain];
    active_copy[domain] = 0;
    image[domain].clear();
    expect_single[domain] = 0;
    expect_double[domain] = 0;
    record_valid[domain] = 1'b0;
    store_faults[domain] = 1'b0;
  endfunction

  function automatic logic [25:0] entry(int hop, int permit, int flags);
    return {2'(flags), 8'(permit), 16'(hop)};
  endfunction

  function automatic logic [31:0] network(logic [31:0] address, int length);
    return address & ~host_mask(length);
  endfunction

  // ports

  typedef struct {
    logic [63:0] request;
    longint      not_before;
    int          probe;
    int          phase;
  } send_t;

  typedef struct {
    logic [63:0]  request;
    longint       accepted;
    logic [50:0]  expect_old;
    logic [50:0]  mask_old;
    logic [50:0]  expect_new;
    int           serial;
    int           probe;
    int           phase;
    int           singles;
    int           doubles;
    bit           has_error;
    table_error_t first_error;
  } lookup_t;

  localparam int PROBE_NONE = 0;
  localparam int PROBE_ALONE = 1;
  localparam int PROBE_TWO_PORTS = 2;

  send_t   send_queue [32][$];
  send_t   current [32];
  bit      holding [32];
  lookup_t pending [32][$];
  int      rate [32];
  int      lookups_checked = 0;
  int      latency_top = 0;
  int      alone_min = 1000;
  int      alone_max = 0;
  int      alone_count = 0;
  int      pair_latency [4][8];
  bit      window_open = 1'b0;
  longint  window_first = 0;
  longint  window_end = 0;
  int      window_count [4];
  longint  last_accepted [4] = '{-1, -1, -1, -1};

  initial begin
    for (int p = 0; p < 32; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      holding[p] = 1'b0;
      rate[p] = 0;
    end
    for (int d = 0; d < 4; d++) begin
      image[d] = new;
      use_image[d] = 1'b0;
      serial[d] = 0;
      window_count[d] = 0;
      for (int phase = 0; phase < 8; phase++)
        pair_latency[d][phase] = 0;
      clear_domain(d);
    end
  end

  function automatic logic [31:0] address_in(logic [31:0] prefix, int length);
    return network(prefix, length) | ($urandom & host_mask(length));
  endfunction

  function automatic logic [31:0] pick_address(int domain);
    int              choice = $urandom_range(99);
    lpm_domain_model routes = target[domain];
    int              index;
    if (focus_prefix[domain].size() > 0 && choice < 70) begin
      index = $urandom_range(focus_prefix[domain].size() - 1);
      return address_in(focus_prefix[domain][index], focus_length[domain][index]);
    end
    if (routes.routes.size() > 0 && choice < 75) begin
      index = $urandom_range(routes.routes.size() - 1);
      return address_in({8'd10, routes.routes[index].prefix}, int'(routes.routes[index].length));
    end
    if (choice < 90)
      return {8'd10, 24'($urandom)};
    return $urandom;
  endfunction

  function automatic logic [63:0] make_request(logic [31:0] address, bit kind);
    logic [31:0] tag = $urandom;
    return {tag[31:16], tag[14:0], kind, address};
  endfunction

  task automatic queue_request(int port, logic [31:0] address, bit kind, longint not_before = 0,
                               int probe = PROBE_NONE, int phase = 0);
    send_t item;
    item.request = make_request(address, kind);
    item.not_before = not_before;
    item.probe = probe;
    item.phase = phase;
    send_queue[port].push_back(item);
  endtask

  function automatic void accept(int port, longint edge_number);
    int      domain = port / 8;
    int      local_port = port % 8;
    lookup_t item;
    item.request = current[port].request;
    item.accepted = edge_number;
    item.probe = current[port].probe;
    item.phase = current[port].phase;
    item.serial = serial[domain];
    item.mask_old = '1;
    item.singles = 0;
    item.doubles = 0;
    item.has_error = 1'b0;
    item.first_error = '0;
    if (use_image[domain]) begin
      image[domain].lookup(item.request, local_port, active_copy[domain], item.expect_old, item.mask_old);
      foreach (image[domain].errors[i]) begin
        if (image[domain].errors[i].uncorrectable)
          item.doubles++;
        else
          item.singles++;
        if (!item.has_error) begin
          item.has_error = 1'b1;
          item.first_error = image[domain].errors[i];
        end
      end
    end else begin
      item.expect_old = model[domain].expect_result(item.request, local_port);
    end
    item.expect_new = command_active[domain] ? target[domain].expect_result(item.request, local_port)
                                             : item.expect_old;
    pending[port].push_back(item);
    last_accepted[domain] = edge_number;
  endfunction

  function automatic int saturate(int value);
    return (value > 255) ? 255 : value;
  endfunction

  function automatic void check_response(int port);
    int          domain = port / 8;
    lookup_t     item;
    logic [50:0] data = rsp_data[port];
    int          latency;
    bit          is_old;
    bit          is_new;
    if (pending[port].size() == 0) begin
      fail($sformatf("port %0d gives a result with no request outstanding", port));
      return;
    end
    item = pending[port].pop_front();
    // sampled after the edge that loads rsp_valid, so that edge is cycle and it is seen at cycle + 1
    latency = int'(cycle - item.accepted);
    is_old = ((data ^ item.expect_old) & item.mask_old) == 0;
    is_new = data == item.expect_new;
    lookups_checked++;

    if (!is_old && !is_new) begin
      fail($sformatf("port %0d request %h: result %h, expected %h (mask %h) or %h", port, item.request, data,
                     item.expect_old, item.mask_old, item.expect_new));
    end else if (is_new && !is_old) begin
      if (item.serial == serial[domain]) begin
        new_only[domain]++;
        if (first_new[domain] < 0)
          first_new[domain] = cycle;
      end
      if (forbid_flip[domain])
        fail($sformatf("port %0d shows a table that the aborted command must not have reached", port));
    end else if (is_old && !is_new) begin
      if (item.serial <= done_serial[domain])
        fail($sformatf("port %0d shows the old table after its command has ended", port));
      else if (item.serial == serial[domain]) begin
        old_only[domain]++;
        if (first_new[domain] >= 0)
          fail($sformatf("port %0d shows the old table after domain %0d showed the new one at cycle %0d",
                         port, domain, first_new[domain]));
      end
    end

    if (is_old && item.has_error) begin
      expect_single[domain] = saturate(expect_single[domain] + item.singles);
      expect_double[domain] = saturate(expect_double[domain] + item.doubles);
      if (!record_valid[domain]) begin
        record_valid[domain] = 1'b1;
        record[domain] = item.first_error;
      end
    end

    if (latency < LATENCY)
      fail($sformatf("port %0d latency %0d is below %0d", port, latency, LATENCY));
    if (latency > latency_top)
      latency_top = latency;
    if (item.probe == PROBE_ALONE) begin
      if (latency != LATENCY)
        fail($sformatf("port %0d uncontended latency %0d", port, latency));
      alone_count++;
      if (latency < alone_min)
        alone_min = latency;
      if (latency > alone_max)
        alone_max = latency;
    end
    if (item.probe == PROBE_TWO_PORTS) begin
      if (latency > LATENCY + 1)
        fail($sformatf("port %0d latency %0d in a two-port pair", port, latency));
      if (latency > pair_latency[domain][item.phase])
        pair_latency[domain][item.phase] = latency;
    end
    if (window_open && cycle >= window_first && cycle < window_end)
      window_count[domain]++;
  endfunction

  function automatic void drive_port(int port);
    if (!holding[port]) begin
      if (send_queue[port].size() > 0) begin
        if (send_queue[port][0].not_before <= cycle) begin
          current[port] = send_queue[port].pop_front();
          holding[port] = 1'b1;
        end
      end else if (rate[port] > 0 && $urandom_range(99) < rate[port]) begin
        current[port].request = make_request(pick_address(port / 8), 1'($urandom));
        current[port].not_before = 0;
        current[port].probe = PROBE_NONE;
        current[port].phase = 0;
        holding[port] = 1'b1;
      end
    end
    req_valid[port] = holding[port];
    req_data[port] = holding[port] ? current[port].request : {$urandom, $urandom};
    if (holding[port] && req_ready[port] === 1'b1 && rst_core_n === 1'b1 && judging) begin
      accept(port, cycle + 1);
      holding[port] = 1'b0;
    end
  endfunction

  // all port activity is sampled and driven at the falling edge
  // outputs are not judged in the time step in which the core reset is asserted, because the
  // asynchronous reset may act after this block in that step
  always @(negedge clk_core) begin
    if (judging && $realtime != core_reset_time) begin
      for (int p = 0; p < 32; p++) begin
        if (rsp_valid[p] === 1'b1)
          check_response(p);
        else if (rsp_valid[p] !== 1'b0)
          fail($sformatf("rsp%0d_valid is unknown", p));
        if (pending[p].size() > 0 && cycle - pending[p][0].accepted > 3000) begin
          fail($sformatf("port %0d: no result for the request accepted at cycle %0d", p,
                         pending[p][0].accepted));
          pending[p].delete();
        end
      end
      if (rst_core_n !== 1'b1) begin
        for (int p = 0; p < 32; p++)
          if (req_ready[p] !== 1'b0)
            fail($sformatf("req%0d_ready is not low in reset", p));
      end else if (cycle - core_release_cycle < CLEAR_CYCLES) begin
        for (int p = 0; p < 32; p++)
          if (req_ready[p] !== 1'b0)
            fail($sformatf("req%0d_ready rises %0d cycles after reset, before the table clear",
                           p, cycle - core_release_cycle));
      end
    end
    for (int p = 0; p < 32; p++)
      drive_port(p);
  end

  always @(negedge pclk)
    if (judging && presetn === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready is not low in reset");

  task automatic set_traffic(int domain, int percent);
    for (int l = 0; l < 8; l++)
      rate[8 * domain + l] = percent;
  endtask

  task automatic set_all_traffic(int percent);
    for (int d = 0; d < 4; d++)
      set_traffic(d, percent);
  endtask

  function automatic bit domain_idle(int domain);
    for (int l = 0; l < 8; l++) begin
      int p = 8 * domain + l;
      if (send_queue[p].size() > 0 || holding[p] || pending[p].size() > 0 || rate[p] > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int domain);
    int waited = 0;
    while (!domain_idle(domain)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("domain %0d does not drain", domain));
        return;
      end
    end
  endtask

  task automatic drain();
    set_all_traffic(0);
    for (int d = 0; d < 4; d++)
      wait_idle(d);
  endtask

  // every address on every port of the domain, kinds alternating over ports and addresses
  task automatic probe(int domain, logic [31:0] addresses [$]);
    foreach (addresses[i])
      for (int l = 0; l < 8; l++)
        queue_request(8 * domain + l, addresses[i], 1'((i + l) % 2));
    wait_idle(domain);
  endtask

  // APB master

  semaphore    apb_lock = new(1);
  semaphore    inject_lock = new(1);
  int          transfer_cycles = 0;
  realtime     transfer_end = 0;
  bit          shadow_valid = 1'b0;
  logic [31:0] shadow_prefix = '0;
  int          shadow_length = 0;
  logic [25:0] shadow_value = '0;

  always @(negedge presetn) begin
    apb_resets++;
    shadow_valid = 1'b0;
  end

  // One process drives the bus and takes each transfer from a mailbox. The sign-off build copies
  // a task into every place that calls it, so the protocol is built once here instead of at every
  // register access.
  class apb_item;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    longint      edge_number;
  endclass

  // The core takes a transfer at the edge that the specification gives (section Command length).
  // The driver below leaves the bus idle for a pclk cycle between transfers, so with clk_core
  // periods below 13.3 ns the previous transfer's handshake has returned in time, and that edge is
  // the third clk_core edge after the first pclk edge that samples apb_penable high (two
  // synchronizer flops, then the access). An edge at the same instant as that pclk edge does not
  // count, as in the synchronizer.
  longint access_edge = 0;
  longint transfer_edge = 0;
  bit     access_seen = 1'b0;

  task automatic count_access_edges(realtime launched);
    int edges = 0;
    while (edges < 3) begin
      @(posedge clk_core);
      if ($realtime > launched)
        edges++;
    end
    access_edge = cycle;
  endtask

  always @(posedge pclk) begin
    if (apb_psel !== 1'b1) begin
      access_seen = 1'b0;
    end else if (apb_penable && !access_seen) begin
      access_seen = 1'b1;
      fork
        count_access_edges($realtime);
      join_none
    end
  end

  mailbox #(apb_item) apb_requests = new;
  mailbox #(apb_item) apb_answers = new;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    apb_item item = new;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    apb_requests.put(item);
    apb_answers.get(item);
    rdata = item.rdata;
    error = item.error;
    aborted = item.aborted;
    transfer_edge = item.edge_number;
  endtask

  initial forever begin
    apb_item item;
    int      resets;
    int      waited;
    apb_requests.get(item);
    resets = apb_resets;
    waited = 0;
    item.rdata = '0;
    item.error = 1'b0;
    item.aborted = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = item.write;
    apb_paddr = item.address;
    apb_pwdata = item.wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (apb_resets != resets || presetn !== 1'b1) begin
        item.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        item.rdata = apb_prdata;
        item.error = apb_pslverr;
        item.edge_number = access_edge;
        transfer_end = $realtime;
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %h never ends", item.address));
        item.aborted = 1'b1;
        break;
      end
    end
    transfer_cycles = waited + 2;
    if (!item.aborted)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_answers.put(item);
  end

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h ends with pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    if (address >= REG_CMD_PREFIX && address <= REG_CMD_RESULT + 3)
      shadow_valid = 1'b0;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %h to %h ends with pslverr %0d, aborted %0d", data, address, error, aborted));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_lock.get(1);
    bus_read(address, data);
    apb_lock.put(1);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_lock.get(1);
    bus_write(address, data);
    apb_lock.put(1);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic raw_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_lock.get(1);
    apb_transfer(write, address, wdata, rdata, error, aborted);
    apb_lock.put(1);
    if (aborted)
      fail($sformatf("access to %h aborted", address));
  endtask

  task automatic timed_read(input logic [11:0] address, output logic [31:0] rdata, output bit error,
                            output longint edge_number);
    bit aborted;
    apb_lock.get(1);
    apb_transfer(1'b0, address, '0, rdata, error, aborted);
    edge_number = transfer_edge;
    apb_lock.put(1);
    if (aborted)
      fail($sformatf("access to %h aborted", address));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input string what);
    logic [31:0] data;
    bit          error;
    raw_access(write, address, wdata, data, error);
    if (!error)
      fail($sformatf("%s ends without pslverr", what));
  endtask

  // commands

  class command_state;
    int              domain;
    int              op;
    int              code;
    bit              rebuild;
    int              epoch;
    bit              inject_on;
    logic [31:0]     inject;
    bit              inject_held;
    longint          started;
    lpm_domain_model next;
    longint          issued;
    longint          old_edge;
    longint          new_edge;
    longint          busy_edge;
    longint          idle_edge;
    bit              quiet;
    int              routes_before;
  endclass

  int commands_done = 0;

  function automatic logic [31:0] inject_word(int domain, int memory, int copy, int address, int first,
                                              int second, bit double_error);
    return {4'd0, 2'(domain), 1'b1, double_error, 6'(second), 6'(first), 8'(address), 1'(copy), 3'(memory)};
  endfunction

  // the last sample of each state and the first of the next, as core edges
  function automatic void note_status(command_state state, logic [31:0] status, longint edge_number);
    if (int'(status[0]) == active_copy[state.domain])
      state.old_edge = edge_number;
    else if (state.new_edge < 0)
      state.new_edge = edge_number;
    if (status[2])
      state.busy_edge = edge_number;
    else if (state.idle_edge < 0)
      state.idle_edge = edge_number;
  endfunction

  task automatic begin_command(output command_state state, input int domain, input int op,
                               input logic [31:0] prefix = '0, input int length = 0,
                               input logic [25:0] value = '0, input int expect_code = -1,
                               input bit lose = 1'b0, input logic [31:0] lost_prefix = '0,
                               input int lost_length = 0, input bit inject_on = 1'b0,
                               input logic [31:0] inject = '0);
    logic [31:0] data;
    int          slot;
    state = new;
    state.domain = domain;
    state.op = op;
    state.inject_on = inject_on;
    state.inject = inject;
    state.inject_held = 1'b0;
    state.next = copy_model(model[domain]);
    case (op)
      OP_ADD:     state.code = state.next.add(prefix, length, value);
      OP_DELETE:  state.code = state.next.remove(prefix, length);
      OP_DEFAULT: begin
        state.next.set_default(value);
        state.code = 0;
      end
      OP_REFRESH: state.code = state.next.refresh();
      OP_LOAD:    state.code = state.next.load(prefix, length, value);
      default:    fail($sformatf("bench: no operation %0d", op));
    endcase
    if (expect_code >= 0 && state.code != expect_code)
      fail($sformatf("model answers operation %0d on %h/%0d with code %0d, not %0d", op, prefix, length,
                     state.code, expect_code));
    if (lose) begin
      slot = state.next.find(lost_prefix, lost_length);
      if (slot < 0)
        fail($sformatf("bench: route %h/%0d to lose is not stored", lost_prefix, lost_length));
      else
        state.next.lose_slot(slot);
      state.code = 4;
    end
    state.rebuild = (state.code == 0 || state.code == 4) && op != OP_LOAD;

    if (inject_on) begin
      inject_lock.get(1);
      state.inject_held = 1'b1;
    end
    apb_lock.get(1);
    state.epoch = core_epoch;
    if (inject_on && inject[2:0] == 3'd6)
      store_faults[int'(inject[27:26])] = 1'b1;
    if (inject_on) begin
      bus_write(REG_INJECT, inject);
      bus_read(REG_INJECT, data);
      if (data !== inject)
        fail($sformatf("INJECT reads %h after writing %h", data, inject));
    end
    // registers that already hold the value are not written again
    if (!shadow_valid || shadow_prefix != prefix)
      bus_write(REG_CMD_PREFIX, prefix);
    if (!shadow_valid || shadow_length != length)
      bus_write(REG_CMD_LENGTH, 32'(length));
    if (!shadow_valid || shadow_value != value)
      bus_write(REG_CMD_RESULT, 32'(value));
    shadow_valid = 1'b1;
    shadow_prefix = prefix;
    shadow_length = length;
    shadow_value = value;

    serial[domain]++;
    target[domain] = state.next;
    command_active[domain] = 1'b1;
    state.quiet = domain_idle(domain);
    state.routes_before = model[domain].routes.size();
    first_new[domain] = -1;
    old_only[domain] = 0;
    new_only[domain] = 0;
    bus_write(REG_CMD, {26'd0, 2'(domain), 1'b0, 3'(op)});
    state.started = cycle;
    state.issued = transfer_edge;
    state.old_edge = transfer_edge;
    state.new_edge = -1;
    state.busy_edge = transfer_edge;
    state.idle_edge = -1;
    if (op != OP_LOAD) begin
      bus_read(REG_CMD_STATUS, data);
      note_status(state, data, transfer_edge);
      if (data[17:16] != 2'(domain) || data[2] == data[3] || data[31:18] != 0 || data[7] || data[1] != 1'b1)
        fail($sformatf("CMD_STATUS reads %h just after a command to domain %0d", data, domain));
    end
    apb_lock.put(1);
  endtask

  task automatic release_inject(command_state state);
    if (state.inject_held) begin
      state.inject_held = 1'b0;
      inject_lock.put(1);
    end
  endtask

  // command length, in clk_core edges from the edge that takes the CMD write

  localparam int EMPTY_WORDS = 257;
  localparam int SEARCH_EDGES = 24;
  localparam int PASS_SPREAD = 7;
  localparam int DRAIN_EDGES = 17;

  // (e - a) - (a - c) of a refresh whose two passes are equal, with no drain wait
  localparam int SPLIT_LOW = -17;
  localparam int SPLIT_HIGH = -10;

  int lengths_checked = 0;
  int lengths_exact = 0;
  int access_delay = 10;

  // reads placed at each flip and end: 1 just before the flip and just after the end, 2 the reverse
  int exact_side [4] = '{0, 0, 0, 0};

  function automatic int slot_after(longint edge_number);
    return int'((edge_number - core_release_cycle - 1) % 8);
  endfunction

  // the empty route store is written at one word per write slot in both passes
  function automatic longint empty_flip_seen(longint issued);
    return issued + 8 * (EMPTY_WORDS + 1) + (10 - slot_after(issued)) % 8;
  endfunction

  function automatic longint empty_end_seen(longint issued);
    return empty_flip_seen(issued) + 8 * EMPTY_WORDS - 7;
  endfunction

  function automatic bit exact_length(command_state state);
    return state.rebuild && state.code == 0 && state.quiet && state.routes_before == 0 &&
           state.next.routes.size() == 0 && !(state.inject_on && state.inject[2:0] == 3'd6);
  endfunction

  task automatic status_read_now(command_state state, string what, output longint edge_number);
    logic [31:0] status;
    bit          error;
    bit          aborted;
    longint      put = cycle;
    apb_transfer(1'b0, dom_status(state.domain), '0, status, error, aborted);
    edge_number = transfer_edge;
    access_delay = int'(edge_number - put);
    if (error || aborted)
      fail($sformatf("DOM_STATUS%0d read near the %s ends with pslverr %0d, aborted %0d", state.domain, what,
                     error, aborted));
    note_status(state, status, edge_number);
  endtask

  // The first read learns the delay of the crossing at the present phase of pclk, so that the
  // second is taken by the core between edges first and last.
  task automatic status_read_at(command_state state, longint first, longint last, string what);
    longint edge_number;
    while (cycle + access_delay + 40 < first)
      @(negedge clk_core);
    apb_lock.get(1);
    @(negedge pclk);
    status_read_now(state, what, edge_number);
    @(negedge pclk);
    while (cycle + access_delay < first + 1)
      @(negedge pclk);
    status_read_now(state, what, edge_number);
    apb_lock.put(1);
    if (edge_number < first || edge_number > last)
      fail($sformatf("bench: DOM_STATUS%0d read for the %s taken at edge %0d, outside %0d to %0d", state.domain,
                     what, edge_number, first, last));
  endtask

  task automatic exact_reads(command_state state);
    longint flip = empty_flip_seen(state.issued);
    longint stop = empty_end_seen(state.issued);
    if (exact_side[state.domain] == 1) begin
      status_read_at(state, flip - 5, flip - 1, "flip");
      status_read_at(state, stop, stop + 4, "end");
    end else begin
      status_read_at(state, flip, flip + 4, "flip");
      status_read_at(state, stop - 5, stop - 1, "end");
    end
  endtask

  function automatic void check_length(command_state state);
    int     domain = state.domain;
    int     search = 0;
    bit     quiet = state.quiet && last_accepted[domain] < state.issued;
    longint low;
    longint high;
    longint flip;
    longint stop;
    if (state.code == 4 || state.code == 5)
      return;
    if (state.op == OP_ADD || state.op == OP_DELETE || state.op == OP_LOAD)
      search = state.routes_before + SEARCH_EDGES;
    if (state.inject_on && state.inject[2:0] == 3'd6)
      search += 8;
    lengths_checked++;

    if (!state.rebuild) begin
      if (state.new_edge >= 0)
        fail($sformatf("domain %0d command %0d with code %0d shows the other copy active", domain, state.op,
                       state.code));
      if (state.busy_edge - state.issued >= search + 8)
        fail($sformatf("domain %0d command %0d with code %0d still busy %0d edges after its write, limit %0d",
                       domain, state.op, state.code, state.busy_edge - state.issued, search + 8));
      return;
    end
    if (state.new_edge < 0 || state.idle_edge < 0) begin
      fail($sformatf("domain %0d command %0d: the flip or the end was never read", domain, state.op));
      return;
    end

    // replay against first pass, (e - a) - (a - c) over the reads that bracket a and e
    low = state.busy_edge + 1 - 2 * state.new_edge + state.issued;
    high = state.idle_edge - 2 * (state.old_edge + 1) + state.issued;
    if (high < SPLIT_LOW - PASS_SPREAD - search || low > SPLIT_HIGH + PASS_SPREAD + (quiet ? 0 : DRAIN_EDGES))
      fail($sformatf("domain %0d command %0d: replay unlike the first pass, flip %0d to %0d, end %0d to %0d edges",
                     domain, state.op, state.old_edge + 1 - state.issued, state.new_edge - state.issued,
                     state.busy_edge + 1 - state.new_edge, state.idle_edge - state.old_edge - 1));

    if (exact_length(state) && quiet) begin
      flip = empty_flip_seen(state.issued);
      stop = empty_end_seen(state.issued);
      lengths_exact++;
      if (flip <= state.old_edge || flip > state.new_edge)
        fail($sformatf("domain %0d command %0d on an empty store: flip due %0d edges after the write, read %0d to %0d",
                       domain, state.op, flip - state.issued, state.old_edge + 1 - state.issued,
                       state.new_edge - state.issued));
      if (stop <= state.busy_edge || stop > state.idle_edge)
        fail($sformatf("domain %0d command %0d on an empty store: end due %0d edges after the write, read %0d to %0d",
                       domain, state.op, stop - state.issued, state.busy_edge + 1 - state.issued,
                       state.idle_edge - state.issued));
    end
  endfunction

  task automatic end_command(command_state state, input bit aborted_by_bist = 1'b0);
    int          domain = state.domain;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] disarmed;
    bit          error;
    int          polls = 0;
    longint      edge_number;
    if (exact_side[domain] != 0 && exact_length(state) && !aborted_by_bist)
      exact_reads(state);
    forever begin
      if (core_epoch != state.epoch) begin
        release_inject(state);
        return;
      end
      timed_read(dom_status(domain), status, error, edge_number);
      if (core_epoch != state.epoch) begin
        release_inject(state);
        return;
      end
      if (error)
        fail($sformatf("DOM_STATUS%0d read ends with pslverr during a command", domain));
      if (status[2] && status[3])
        fail($sformatf("DOM_STATUS%0d shows busy and done together: %h", domain, status));
      note_status(state, status, edge_number);
      if (state.inject_held && !aborted_by_bist) begin
        reg_read(REG_INJECT, data);
        if (!data[25]) begin
          disarmed = state.inject & ~32'h0200_0000;
          if (data !== disarmed)
            fail($sformatf("INJECT reads %h after firing, expected %h", data, disarmed));
          release_inject(state);
        end
      end
      if (!status[2])
        break;
      polls++;
      if (polls > 20000) begin
        fail($sformatf("command %0d in domain %0d never ends", state.op, domain));
        break;
      end
      repeat (2) @(negedge pclk);
    end

    if (state.inject_held && !aborted_by_bist) begin
      fail($sformatf("injection %h did not fire during command %0d", state.inject, state.op));
      reg_write(REG_INJECT, '0);
    end
    release_inject(state);

    if (aborted_by_bist) begin
      if (status[3] !== 1'b1 || status[6:4] !== 3'd5)
        fail($sformatf("DOM_STATUS%0d reads %h after a command aborted by BIST", domain, status));
      return;
    end
    if (status[3] !== 1'b1)
      fail($sformatf("DOM_STATUS%0d reads %h: command ended without done", domain, status));
    if (int'(status[6:4]) != state.code)
      fail($sformatf("domain %0d command %0d ends with code %0d, expected %0d", domain, state.op,
                     status[6:4], state.code));
    if (int'(status[15:8]) != state.next.routes.size())
      fail($sformatf("domain %0d holds %0d routes, expected %0d", domain, status[15:8],
                     state.next.routes.size()));
    if (status[1] !== 1'b1)
      fail($sformatf("domain %0d partition not ready after a command", domain));
    if (int'(status[0]) != (active_copy[domain] ^ int'(state.rebuild)))
      fail($sformatf("domain %0d active copy %0d after command %0d, expected %0d", domain, status[0],
                     state.op, active_copy[domain] ^ int'(state.rebuild)));
    if (status[31:16] != 0 || status[7] != 0)
      fail($sformatf("DOM_STATUS%0d unlisted bits set: %h", domain, status));

    if (verbose)
      $display("command %0d in domain %0d: code %0d, %0d routes, ends at cycle %0d after %0d cycles", state.op,
               domain, state.code, state.next.routes.size(), cycle, cycle - state.started);
    check_length(state);
    model[domain] = state.next;
    target[domain] = state.next;
    command_active[domain] = 1'b0;
    done_serial[domain] = serial[domain];
    if (state.rebuild) begin
      active_copy[domain] ^= 1;
      if (use_image[domain])
        fill_image(domain, state);
    end
    commands_done++;
  endtask

  function automatic void fill_image(int domain, command_state state);
    int memory;
    int copy;
    int address;
    int first;
    int second;
    for (int m = 0; m < 6; m++)
      for (int c = 0; c < 2; c++)
        for (int a = 0; a < ((m >= 1 && m <= 4) ? 128 : 256); a++)
          image[domain].write(m, c, a, state.next.table_word(m, a));
    if (state.inject_on && int'(state.inject[27:26]) == domain && state.inject[2:0] < 6) begin
      memory = int'(state.inject[2:0]);
      copy = int'(state.inject[3]);
      address = int'(state.inject[11:4]);
      first = int'(state.inject[17:12]);
      second = int'(state.inject[23:18]);
      if (memory >= 1 && memory <= 4)
        address = address % 128;
      image[domain].word[memory][copy][address][first] ^= 1'b1;
      if (state.inject[24])
        image[domain].word[memory][copy][address][second] ^= 1'b1;
    end
  endfunction

  // one command process for each domain, kept out of every call site like the bus
  class command_request;
    int          op;
    logic [31:0] prefix;
    int          length;
    logic [25:0] value;
    int          expect_code;
    bit          lose;
    logic [31:0] lost_prefix;
    int          lost_length;
    bit          inject_on;
    logic [31:0] inject;
  endclass

  mailbox #(command_request) command_requests [4];
  mailbox #(command_request) command_answers [4];

  task automatic command(input int domain, input int op, input logic [31:0] prefix = '0, input int length = 0,
                         input logic [25:0] value = '0, input int expect_code = -1, input bit lose = 1'b0,
                         input logic [31:0] lost_prefix = '0, input int lost_length = 0,
                         input bit inject_on = 1'b0, input logic [31:0] inject = '0);
    command_request request = new;
    request.op = op;
    request.prefix = prefix;
    request.length = length;
    request.value = value;
    request.expect_code = expect_code;
    request.lose = lose;
    request.lost_prefix = lost_prefix;
    request.lost_length = lost_length;
    request.inject_on = inject_on;
    request.inject = inject;
    command_requests[domain].put(request);
    command_answers[domain].get(request);
  endtask

  task automatic serve_commands(int domain);
    command_request request;
    command_state   state;
    forever begin
      command_requests[domain].get(request);
      begin_command(state, domain, request.op, request.prefix, request.length, request.value,
                    request.expect_code, request.lose, request.lost_prefix, request.lost_length,
                    request.inject_on, request.inject);
      end_command(state);
      command_answers[domain].put(request);
    end
  endtask

  initial begin
    for (int d = 0; d < 4; d++) begin
      command_requests[d] = new;
      command_answers[d] = new;
    end
    for (int d = 0; d < 4; d++) begin
      fork
        automatic int domain = d;
        serve_commands(domain);
      join_none
    end
  end

  task automatic check_domain_status(int domain, string when);
    logic [31:0] status;
    reg_read(dom_status(domain), status);
    if (status[2] || status[1] !== 1'b1 || int'(status[15:8]) != model[domain].routes.size() ||
        int'(status[0]) != active_copy[domain])
      fail($sformatf("DOM_STATUS%0d reads %h %s (%0d routes, copy %0d expected)", domain, status, when,
                     model[domain].routes.size(), active_copy[domain]));
  endtask

  // error records

  task automatic clear_errors(int domain);
    reg_write(dom_error(domain), $urandom);
    expect_single[domain] = 0;
    expect_double[domain] = 0;
    record_valid[domain] = 1'b0;
    reg_expect(dom_error(domain), '0, $sformatf("DOM_ERROR%0d after clearing", domain));
    reg_expect(dom_count(domain), '0, $sformatf("DOM_COUNT%0d after clearing", domain));
  endtask

  // error records and counters at the end of every run
  task automatic check_run_end();
    logic [31:0] data;
    bit          store_fault = 1'b0;
    for (int d = 0; d < 4; d++) begin
      check_errors(d, "at the end of the run");
      if (store_faults[d])
        store_fault = 1'b1;
      else
        reg_expect(dom_store(d), '0, $sformatf("DOM_STORE%0d at the end of the run", d));
    end
    reg_read(REG_LOST_INFO, data);
    if (!store_fault && data[31])
      fail($sformatf("LOST_INFO reads %h at the end of a run without route-store faults", data));
  endtask

  task automatic check_errors(int domain, string when);
    logic [31:0] expected;
    expected = '0;
    if (record_valid[domain])
      expected = {18'd0, record[domain].address, record[domain].copy, record[domain].memory,
                  record[domain].uncorrectable, 1'b1};
    reg_expect(dom_error(domain), expected, $sformatf("DOM_ERROR%0d %s", domain, when));
    reg_expect(dom_count(domain), {16'd0, 8'(expect_double[domain]), 8'(expect_single[domain])},
               $sformatf("DOM_COUNT%0d %s", domain, when));
  endtask

  // resets

  task automatic core_reset_asserted();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    shadow_valid = 1'b0;
    core_epoch++;
    for (int p = 0; p < 32; p++)
      pending[p].delete();
    for (int d = 0; d < 4; d++)
      clear_domain(d);
  endtask

  task automatic core_reset_released();
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic pulse_core_reset();
    core_reset_asserted();
    #80;
    core_reset_released();
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #80;
    presetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    presetn = 1'b0;
    core_reset_asserted();
    #80;
    presetn = 1'b1;
    core_reset_released();
  endtask

  // ports must come up once the table clear is over
  task automatic watch_clear(longint released);
    bit seen [32];
    for (int p = 0; p < 32; p++)
      seen[p] = 1'b0;
    while (cycle - released < CLEAR_CYCLES + 64) begin
      @(negedge clk_core);
      for (int p = 0; p < 32; p++)
        if (req_ready[p] === 1'b1)
          seen[p] = 1'b1;
    end
    for (int p = 0; p < 32; p++)
      if (!seen[p])
        fail($sformatf("req%0d_ready not high within %0d cycles of reset", p, CLEAR_CYCLES + 64));
  endtask

  task automatic wait_available();
    logic [31:0] status;
    int          polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        break;
      polls++;
      if (polls > 5000) begin
        fail("core never becomes available");
        break;
      end
    end
    if (status !== 32'h3)
      fail($sformatf("STATUS reads %h when available", status));
  endtask

  task automatic check_reset_state();
    logic [31:0] data;
    reg_expect(REG_STATUS, 32'h3, "STATUS after reset");
    for (int d = 0; d < 4; d++) begin
      reg_expect(dom_status(d), 32'h2, $sformatf("DOM_STATUS%0d after reset", d));
      reg_expect(dom_error(d), '0, $sformatf("DOM_ERROR%0d after reset", d));
      reg_expect(dom_count(d), '0, $sformatf("DOM_COUNT%0d after reset", d));
      reg_expect(dom_store(d), '0, $sformatf("DOM_STORE%0d after reset", d));
    end
    reg_read(REG_LOST_INFO, data);
    if (data[31])
      fail($sformatf("LOST_INFO reads %h after reset", data));
    reg_read(REG_INJECT, data);
    if (data[25])
      fail($sformatf("INJECT armed after reset: %h", data));
    reg_expect(REG_BIST_STATUS, '0, "BIST_STATUS after reset");
    bist_status_last = '0;
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail("test_mbist_done or test_mbist_fail high after reset");
  endtask

  // every run starts with both resets at their minimum length from whatever state the flops hold
  task automatic start_run();
    #1;
    presetn = 1'b0;
    core_reset_asserted();
    #1;
    judging = 1'b1;
    #79;
    presetn = 1'b1;
    core_reset_released();
    fork
      watch_clear(core_release_cycle);
    join_none
    reg_expect(REG_ID, ID_VALUE, "ID");
    wait_available();
    check_reset_state();
  endtask

  // route sets used by several runs

  localparam logic [31:0] DEEP = 32'h0a01_88c9;

  task automatic load_set(int domain, logic [31:0] prefixes [$], int lengths [$]);
    foreach (prefixes[i])
      command(domain, OP_LOAD, prefixes[i], lengths[i], entry(16'h100 * (domain + 1) + i, $urandom, $urandom), 0);
  endtask

  task automatic base_routes(int domain);
    logic [31:0] prefixes [$];
    int          lengths [$];
    prefixes = '{32'h0a01_0000, 32'h0a01_8000, DEEP, 32'h0a63_0100, 32'h0a63_01f8, 32'h0a40_0000, 32'h0a10_0000};
    lengths = '{16, 20, 32, 24, 29, 10, 12};
    load_set(domain, prefixes, lengths);
  endtask

  task automatic base_routes_all();
    for (int d = 0; d < 4; d++)
      base_routes(d);
  endtask

  task automatic refresh_all();
    fork
      command(0, OP_REFRESH, .expect_code(0));
      command(1, OP_REFRESH, .expect_code(0));
      command(2, OP_REFRESH, .expect_code(0));
      command(3, OP_REFRESH, .expect_code(0));
    join
  endtask

  function automatic logic [31:0] split_address(logic [31:0] base, int length);
    logic [31:0] flip = 32'h8000_0000 >> length;
    return network(base, length) | (~base & flip) | ($urandom & (flip - 1));
  endfunction

  // directed

  task automatic directed_lengths(int domain);
    logic [31:0] base = 32'h0aaa_55aa;
    logic [31:0] addresses [$];
    logic [31:0] outside [$];
    outside = '{32'h0baa_55aa, 32'h09ff_ffff, 32'h8aaa_55aa, 32'h0000_0000, 32'hffff_ffff, 32'h4aaa_55aa};
    for (int length = 8; length < 32; length++)
      addresses.push_back(split_address(base, length));
    addresses.push_back(base);
    addresses = {addresses, outside};

    // loads stay out of the tables until the next rebuilding command
    command(domain, OP_ADD, network(base, 8), 8, entry(16'h1008, 8'h96, 1), 0);
    for (int length = 9; length < 32; length++)
      command(domain, OP_LOAD, network(base, length), length, entry(16'h1000 + length, 37 * length, length), 0);
    probe(domain, addresses);

    command(domain, OP_ADD, base, 32, entry(16'h1020, 8'h3c, 0), 0);
    probe(domain, addresses);

    command(domain, OP_DEFAULT, .value(entry(16'hd0d0, 8'h69, 2)), .expect_code(0));
    probe(domain, outside);
  endtask

  task automatic directed_node(int domain);
    logic [31:0] prefixes [$];
    int          lengths [$];
    logic [31:0] addresses [$];
    prefixes = '{32'h0a05_0000, 32'h0a05_8000, 32'h0a05_4000, 32'h0a05_c000, 32'h0a05_2000, 32'h0a05_e000,
                 32'h0a05_1000, 32'h0a05_f000, 32'h0a05_a100, 32'h0a05_fff0, 32'h0a05_fff8, 32'h0a05_fffc,
                 32'h0a05_fffe, 32'h0a05_ffff, 32'h0a05_fff1, 32'h0a05_fff3, 32'h0a05_0000, 32'h0a05_0007,
                 32'h0a10_0000, 32'h0a18_0000, 32'h0a06_0000, 32'h0a07_0300, 32'h0a05_6000};
    lengths = '{16, 17, 18, 18, 19, 19, 20, 20, 24, 28, 29, 30, 31, 32, 32, 32, 32, 32, 12, 13, 15, 24, 21};
    load_set(domain, prefixes, lengths);
    command(domain, OP_REFRESH, .expect_code(0));
    foreach (prefixes[i]) begin
      addresses.push_back(prefixes[i]);
      addresses.push_back(prefixes[i] | host_mask(lengths[i]));
      addresses.push_back(address_in(prefixes[i], lengths[i]));
    end
    for (int i = 0; i < 24; i++)
      addresses.push_back({16'h0a05, 16'($urandom)});
    probe(domain, addresses);

    command(domain, OP_DELETE, 32'h0a05_4000, 18, .expect_code(0));
    probe(domain, addresses);
    command(domain, OP_DELETE, 32'h0a05_fff1, 32, .expect_code(0));
    probe(domain, addresses);
  endtask

  task automatic directed_refusals(int domain);
    command_state state;
    logic [31:0]  previous;
    logic [31:0]  later;
    logic [31:0]  addresses [$];
    int           illegal [3] = '{0, 6, 7};
    command(domain, OP_ADD, 32'h0a02_0000, 16, entry(16'h2222, 8'hff, 3), 0);

    // refused: outside 10.0.0.0/8, length outside 8 to 32, host bits set
    command(domain, OP_ADD, 32'h0b02_0000, 16, entry(1, 0, 0), 3);
    command(domain, OP_ADD, 32'h0a00_0000, 7, entry(1, 0, 0), 3);
    command(domain, OP_ADD, 32'h0a00_0000, 0, entry(1, 0, 0), 3);
    command(domain, OP_ADD, 32'h0a02_0000, 33, entry(1, 0, 0), 3);
    command(domain, OP_ADD, 32'h0a02_0000, 63, entry(1, 0, 0), 3);
    command(domain, OP_ADD, 32'h0a02_0304, 24, entry(1, 0, 0), 3);
    command(domain, OP_LOAD, 32'h0a02_0001, 16, entry(1, 0, 0), 3);
    command(domain, OP_DELETE, 32'h0902_0000, 16, .expect_code(3));

    // refused: not stored
    command(domain, OP_DELETE, 32'h0a03_0000, 16, .expect_code(2));
    command(domain, OP_DELETE, 32'h0a02_0000, 17, .expect_code(2));
    command(domain, OP_DELETE, 32'h0a02_0000, 15, .expect_code(2));

    reg_read(dom_status(domain), previous);
    foreach (illegal[i])
      expect_slverr(1'b1, REG_CMD, {26'd0, 2'(domain), 1'b0, 3'(illegal[i])}, "CMD with an illegal operation");
    reg_read(dom_status(domain), later);
    if (later !== previous)
      fail($sformatf("DOM_STATUS%0d changes from %h to %h after illegal operations", domain, previous, later));

    // a second command while busy
    begin_command(state, domain, OP_ADD, 32'h0a09_0000, 16, entry(16'h9999, 8'h0f, 0), 0);
    apb_lock.get(1);
    bus_write(REG_CMD_PREFIX, 32'h0a02_0000);
    bus_write(REG_CMD_LENGTH, 32'd16);
    apb_lock.put(1);
    expect_slverr(1'b1, REG_CMD, {26'd0, 2'(domain), 1'b0, 3'(OP_DELETE)}, "CMD while the domain is busy");
    end_command(state);

    addresses = '{32'h0a02_0000, 32'h0a02_ffff, 32'h0a09_1234, 32'h0a03_0000, 32'h0b02_0000};
    probe(domain, addresses);
  endtask

  task automatic directed_kinds(int domain);
    logic [31:0] addresses [$];
    logic [31:0] outside [$];
    outside = '{32'h0b00_0001, 32'hc0a8_0101, 32'h0900_0000, 32'h09ff_ffff};
    command(domain, OP_LOAD, 32'h0a28_0000, 16, entry(16'h1111, 8'ha5, 1), 0);
    command(domain, OP_LOAD, 32'h0a29_0800, 21, entry(16'h2222, 8'h3c, 3), 0);
    command(domain, OP_DEFAULT, .value(entry(16'hdef0, 8'h5a, 2)), .expect_code(0));
    addresses = '{32'h0a28_0000, 32'h0a28_ffff, 32'h0a29_0800, 32'h0a29_0fff, 32'h0a2a_0000, 32'h0a29_1000};
    addresses = {addresses, outside};
    probe(domain, addresses);
    probe(domain, addresses);
    command(domain, OP_DELETE, 32'h0a28_0000, 16, .expect_code(0));
    probe(domain, addresses);
    command(domain, OP_DEFAULT, .value(entry(16'h0f0f, 8'hff, 0)), .expect_code(0));
    probe(domain, addresses);
  endtask

  task automatic directed_registers();
    logic [31:0] data;
    logic [11:0] unlisted [$];
    for (int offset = 0; offset < 4; offset++)
      reg_expect(REG_ID + 12'(offset), ID_VALUE, $sformatf("ID at offset %0d", offset));
    reg_expect(REG_STATUS, 32'h3, "STATUS");

    reg_write(REG_CMD_PREFIX, 32'hffff_ffff);
    reg_expect(REG_CMD_PREFIX, 32'hffff_ffff, "CMD_PREFIX");
    reg_write(REG_CMD_PREFIX, 32'h1234_5678);
    reg_expect(REG_CMD_PREFIX, 32'h1234_5678, "CMD_PREFIX");
    reg_write(REG_CMD_LENGTH, 32'hffff_ffff);
    reg_expect(REG_CMD_LENGTH, 32'h0000_003f, "CMD_LENGTH");
    reg_write(REG_CMD_LENGTH, 32'hffff_ffd5);
    reg_expect(REG_CMD_LENGTH, 32'h0000_0015, "CMD_LENGTH");
    reg_write(REG_CMD_RESULT, 32'hffff_ffff);
    reg_expect(REG_CMD_RESULT, 32'h03ff_ffff, "CMD_RESULT");
    reg_write(REG_CMD_RESULT, 32'hfd5a_a5a5);
    reg_expect(REG_CMD_RESULT, 32'h015a_a5a5, "CMD_RESULT");
    reg_write(REG_INJECT, 32'hfdff_ffff);
    reg_expect(REG_INJECT, 32'h0dff_ffff, "INJECT");
    reg_write(REG_INJECT, 32'h0955_5555);
    reg_expect(REG_INJECT, 32'h0955_5555, "INJECT");
    reg_write(REG_INJECT, '0);
    reg_expect(REG_INJECT, '0, "INJECT");

    // CMD_STATUS mirrors the domain of the last command
    command(1, OP_LOAD, 32'h0a77_0000, 16, entry(16'h7777, 8'h77, 1), 0);
    reg_read(dom_status(1), data);
    reg_expect(REG_CMD_STATUS, {14'd0, 2'd1, data[15:0]}, "CMD_STATUS");
    command(3, OP_DELETE, 32'h0a77_0000, 16, .expect_code(2));
    reg_read(dom_status(3), data);
    reg_expect(REG_CMD_STATUS, {14'd0, 2'd3, data[15:0]}, "CMD_STATUS");

    unlisted = '{12'h028, 12'h02c, 12'h078, 12'h07c, 12'h080, 12'h0fc, 12'h100, 12'h400, 12'h800, 12'hffc};
    foreach (unlisted[i]) begin
      expect_slverr(1'b0, unlisted[i], '0, $sformatf("read of unlisted %h", unlisted[i]));
      expect_slverr(1'b1, unlisted[i], 32'hffff_ffff, $sformatf("write of unlisted %h", unlisted[i]));
    end

    reg_read(REG_LOST_INFO, data);
    if (data[31])
      fail("LOST_INFO shows a lost route without any route-store error");
    for (int d = 0; d < 4; d++) begin
      check_domain_status(d, "at the end");
      reg_expect(dom_error(d), '0, $sformatf("DOM_ERROR%0d", d));
      reg_expect(dom_count(d), '0, $sformatf("DOM_COUNT%0d", d));
      reg_expect(dom_store(d), '0, $sformatf("DOM_STORE%0d", d));
    end
    reg_expect(REG_BIST_STATUS, '0, "BIST_STATUS");
  endtask

  // Every directed table runs in two domains, because each domain has its own channel and
  // partition and a fault in one of them shows only with that domain's routes.
  int directed_running = 0;

  task automatic directed_domain(int domain);
    int second [4] = '{2, 3, 1, 0};
    int tables [2];
    tables = '{domain, second[domain]};
    foreach (tables[i]) begin
      case (tables[i])
        0: directed_lengths(domain);
        1: directed_node(domain);
        2: directed_refusals(domain);
        3: directed_kinds(domain);
      endcase
    end
    directed_running--;
  endtask

  task automatic test_directed();
    directed_running = 4;
    for (int d = 0; d < 4; d++) begin
      fork
        automatic int domain = d;
        directed_domain(domain);
      join_none
    end
    wait (directed_running == 0);
    directed_registers();
  endtask

  // random

  function automatic void random_route(int domain, output logic [31:0] prefix, output int length);
    int          choice = $urandom_range(99);
    logic [31:0] address = {8'd10, 8'(domain * 16 + $urandom_range(3)), 16'($urandom)};
    if (choice < 10)
      length = $urandom_range(15, 8);
    else if (choice < 20)
      length = 16;
    else if (choice < 60)
      length = $urandom_range(24, 17);
    else
      length = $urandom_range(32, 25);
    if (length < 16)
      address[23:16] = 8'($urandom);
    prefix = network(address, length);
  endfunction

  task automatic random_domain(int domain, int count);
    logic [31:0]     prefix;
    int              length;
    int              choice;
    int              slot;
    lpm_domain_model current;
    for (int n = 0; n < 8; n++) begin
      random_route(domain, prefix, length);
      command(domain, OP_LOAD, prefix, length, entry($urandom, $urandom, $urandom));
    end
    for (int i = 0; i < count; i++) begin
      current = model[domain];
      choice = $urandom_range(99);
      if (choice < 40 || current.routes.size() == 0) begin
        random_route(domain, prefix, length);
        command(domain, OP_ADD, prefix, length, entry($urandom, $urandom, $urandom));
      end else if (choice < 70) begin
        slot = $urandom_range(current.routes.size() - 1);
        command(domain, OP_DELETE, {8'd10, current.routes[slot].prefix}, int'(current.routes[slot].length));
      end else if (choice < 75) begin
        random_route(domain, prefix, length);
        command(domain, OP_DELETE, prefix, length);
      end else if (choice < 90) begin
        slot = $urandom_range(current.routes.size() - 1);
        command(domain, OP_ADD, {8'd10, current.routes[slot].prefix}, int'(current.routes[slot].length),
                entry($urandom, $urandom, $urandom));
      end else begin
        command(domain, OP_DEFAULT, .value(entry($urandom, $urandom, $urandom)));
      end
    end
  endtask

  task automatic test_random();
    for (int p = 0; p < 32; p++)
      rate[p] = $urandom_range(100, 30);
    fork
      random_domain(0, 3);
      random_domain(1, 3);
      random_domain(2, 3);
      random_domain(3, 3);
    join
    drain();
    for (int d = 0; d < 4; d++)
      check_domain_status(d, "after random commands");
  endtask

  // flip

  task automatic flip_domain(int domain);
    logic [31:0] wide = 32'h0a10_0000;
    logic [31:0] wider = 32'h0a20_0000;
    command(domain, OP_LOAD, 32'h0a10_0400, 24, entry(16'h4004, 8'h11, 1), 0);
    command(domain, OP_LOAD, 32'h0a28_0000, 13, entry(16'h2813, 8'h22, 2), 0);
    focus_prefix[domain] = '{wide, wider};
    focus_length[domain] = '{12, 11};
    set_traffic(domain, 100);
    repeat (100) @(negedge clk_core);

    for (int step = 0; step < 3; step++) begin
      case (step)
        0: command(domain, OP_ADD, wide, 12, entry(16'ha001, 8'h0f, 1), 0);
        1: command(domain, OP_ADD, wider, 11, entry(16'ha003, 8'h33, 3), 0);
        2: command(domain, OP_DELETE, wide, 12, .expect_code(0));
      endcase
      $display("flip: domain %0d step %0d, %0d results of the old table only, %0d of the new only",
               domain, step, old_only[domain], new_only[domain]);
      if (old_only[domain] == 0 || new_only[domain] == 0)
        fail($sformatf("domain %0d step %0d: traffic did not show both tables", domain, step));
    end
    set_traffic(domain, 0);
    focus_prefix[domain].delete();
    focus_length[domain].delete();
  endtask

  task automatic test_flip();
    fork
      flip_domain(0);
      flip_domain(1);
      flip_domain(2);
      flip_domain(3);
    join
    drain();
  endtask

  // full

  // /32 routes in 128 different /16 give 128 nodes per level; a /8 over 127 of them gives 256 results
  task automatic fill_domain(int domain, bit with_short_route);
    logic [31:0] address;
    logic [31:0] addresses [$];
    logic [31:0] extra = {8'd10, 8'd254, 16'h0101};
    int          count = with_short_route ? 127 : 128;
    if (with_short_route)
      command(domain, OP_LOAD, 32'h0a00_0000, 8, entry(16'h0800, 8'h81, 1), 0);
    for (int i = 0; i < count; i++) begin
      address = {8'd10, 8'(2 * i + (with_short_route ? 0 : 1)), 16'($urandom)};
      command(domain, OP_LOAD, address, 32, entry(16'h8000 + i, $urandom, $urandom), 0);
      addresses.push_back(address);
      addresses.push_back(address ^ 32'h0000_0001);
    end
    command(domain, OP_REFRESH, .expect_code(0));
    $display("full: domain %0d holds %0d routes, nodes used %0d %0d %0d %0d, results used %0d", domain,
             model[domain].routes.size(), model[domain].nodes_used[0], model[domain].nodes_used[1],
             model[domain].nodes_used[2], model[domain].nodes_used[3], model[domain].results_used);
    if (with_short_route) begin
      if (model[domain].results_used != 256)
        fail($sformatf("route set of domain %0d uses %0d results, not 256", domain, model[domain].results_used));
    end else begin
      foreach (model[domain].nodes_used[level])
        if (model[domain].nodes_used[level] != 128)
          fail($sformatf("route set of domain %0d uses %0d nodes at level %0d", domain,
                         model[domain].nodes_used[level], level + 1));
    end
    addresses.push_back(32'h0b00_0000);
    addresses.push_back(extra);
    probe(domain, addresses);

    // the 129th route is refused and changes nothing, a stored one can still be replaced
    command(domain, OP_ADD, extra, 32, entry(16'hffff, 8'hff, 3), 1);
    command(domain, OP_LOAD, extra, 32, entry(16'hffff, 8'hff, 3), 1);
    command(domain, OP_ADD, 32'h0afe_0000, 16, entry(16'hffff, 8'hff, 3), 1);
    command(domain, OP_LOAD, addresses[10], 32, entry(16'h7777, 8'h77, 3), 0);
    addresses = addresses[0:63];
    addresses.push_back(extra);
    probe(domain, addresses);
  endtask

  task automatic test_full();
    fork
      fill_domain(0, 1'b0);
      fill_domain(1, 1'b1);
    join
  endtask

  // error correction and the route store

  // the stored /32 carries a single error, corrected on every read of the rebuilds
  task automatic ecc_routes(int domain);
    command(domain, OP_LOAD, DEEP, 32, entry(16'h3232, 8'h5c, 2), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 1, 11, 0, 1'b0)));
    command(domain, OP_LOAD, 32'h0a01_8000, 20, entry(16'h2020, 8'ha3, 1), 0);
    command(domain, OP_LOAD, 32'h0a40_0000, 10, entry(16'h1010, 8'h0f, 3), 0);
    command(domain, OP_LOAD, 32'h0a63_0100, 24, entry(16'h2424, 8'hf0, 0), 0);
  endtask

  function automatic void ecc_probes(output logic [31:0] addresses [$]);
    addresses = '{DEEP, DEEP, DEEP ^ 32'h0000_0001, 32'h0a01_8f00, 32'h0a01_c801, 32'h0a63_0177, 32'h0a55_5555,
                  32'h0a05_0505, 32'h0a01_88c9, 32'h0b01_88c9};
  endfunction

  // Each command writes its fault into the copy that it makes active. The first one also sets the
  // default, so that an uncorrectable lookup shows a payload other than 0.
  task automatic ecc_fault(int domain, int op, int memory, int address, int first, int second, bit double_error,
                           logic [31:0] probes [$], string what);
    logic [31:0] inject;
    inject = inject_word(domain, memory, 1 - active_copy[domain], address, first, second, double_error);
    if (op == OP_DEFAULT)
      command(domain, op, .value(entry(16'hdefa, 8'h99, 1)), .expect_code(0), .inject_on(1'b1), .inject(inject));
    else
      command(domain, op, .expect_code(0), .inject_on(1'b1), .inject(inject));
    clear_errors(domain);
    probe(domain, probes);
    if (expect_single[domain] + expect_double[domain] == 0)
      fail($sformatf("domain %0d: no probe reads the faulty word of %s", domain, what));
    check_errors(domain, $sformatf("after a fault in %s", what));
  endtask

  task automatic ecc_levels(int domain, bit double_error);
    int          root_entry;
    int          node_index [4];
    int          result_index;
    logic [31:0] probes [$];
    logic [31:0] saturating [$];
    ecc_routes(domain);
    ecc_probes(probes);
    saturating = probes;
    for (int i = 0; i < 30; i++)
      saturating.push_back(DEEP);

    // root first, with enough lookups to saturate the counter
    model[domain].walk(DEEP, root_entry, node_index, result_index);
    ecc_fault(domain, OP_DEFAULT, 0, root_entry, double_error ? 3 : 5, 6, double_error, saturating, "the root");
    if ((double_error ? expect_double[domain] : expect_single[domain]) != 255)
      fail($sformatf("domain %0d: probes do not reach a saturated count", domain));
    model[domain].walk(DEEP, root_entry, node_index, result_index);
    ecc_fault(domain, OP_REFRESH, 1, node_index[0], 9, 10, double_error, probes, "level 1");
    ecc_fault(domain, OP_REFRESH, 2, node_index[1], 40, 63, double_error, probes, "level 2");
    ecc_fault(domain, OP_REFRESH, 3, node_index[2], 0, 33, double_error, probes, "level 3");
    ecc_fault(domain, OP_REFRESH, 4, node_index[3], 63, 17, double_error, probes, "level 4");
    if (double_error) begin
      // check bits only, so the default payload stays readable
      ecc_fault(domain, OP_REFRESH, 5, 0, 1, 2, 1'b1, probes, "result entry 0");
    end else begin
      command(domain, OP_REFRESH, .expect_code(0));
      clear_errors(domain);
      probe(domain, probes);
      check_errors(domain, "after the repairing refresh");
    end
    check_store_counts(domain, 1, 0);
  endtask

  task automatic check_lost(logic [31:0] prefix, int length, int domain);
    logic [31:0] data;
    reg_read(REG_LOST_INFO, data);
    if (!data[31] || int'(data[9:8]) != domain || data[30:10] != 0 || data[7:6] != 0 || int'(data[5:0]) != length)
      fail($sformatf("LOST_INFO reads %h for a /%0d route of domain %0d", data, length, domain));
    reg_expect(REG_LOST_PREFIX, prefix, "LOST_PREFIX");
  endtask

  task automatic check_store_counts(int domain, int corrected, int uncorrectable);
    logic [31:0] data;
    reg_read(dom_store(domain), data);
    if (int'(data[7:0]) < corrected || int'(data[15:8]) < uncorrectable || data[31:16] != 0 ||
        (corrected == 0 && data[7:0] != 0) || (uncorrectable == 0 && data[15:8] != 0))
      fail($sformatf("DOM_STORE%0d reads %h, expected at least %0d corrected and %0d uncorrectable", domain,
                     data, corrected, uncorrectable));
  endtask

  task automatic ecc_store(int domain);
    logic [31:0] lost_short = 32'h0a40_0000;
    logic [31:0] kept = 32'h0ac8_0500;
    logic [31:0] single = 32'h0a09_0000;
    logic [31:0] key_fault = 32'h0a21_2c37;
    logic [31:0] lost_moved = 32'h0a80_0000;
    logic [31:0] probes [$];
    probes = '{lost_short, 32'h0a7f_ffff, kept, 32'h0ac8_05ff, single, key_fault, lost_moved, 32'h0aff_0000};

    // a short route lost while a route of another /16 is added
    command(domain, OP_LOAD, lost_short, 10, entry(16'h0a0a, 8'h12, 1), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 1, 7, 40, 1'b1)));
    command(domain, OP_ADD, kept, 24, entry(16'h0b0b, 8'h34, 2), 0, 1'b1, lost_short, 10);
    check_lost(lost_short, 10, domain);
    check_store_counts(domain, 0, 1);
    probe(domain, probes);
    command(domain, OP_DELETE, lost_short, 10, .expect_code(2));

    // a single error is corrected on every read
    command(domain, OP_LOAD, single, 16, entry(16'h0c0c, 8'h56, 3), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 3, 12, 0, 1'b0)));
    command(domain, OP_REFRESH, .expect_code(0));
    check_store_counts(domain, 1, 1);
    probe(domain, probes);

    // a key word whose double error lies in check bits keeps its prefix readable
    command(domain, OP_LOAD, key_fault, 32, entry(16'h0d0d, 8'h78, 0), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 4, 1, 2, 1'b1)));
    command(domain, OP_ADD, lost_moved, 9, entry(16'h0e0e, 8'h9a, 1), 0, 1'b1, key_fault, 32);
    check_lost(key_fault, 32, domain);
    check_store_counts(domain, 1, 2);
    probe(domain, probes);

    // the last route, moved into the slot of a deleted one, is lost on its way
    command(domain, OP_DELETE, kept, 24, '0, 0, 1'b1, lost_moved, 9, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 1, 3, 20, 1'b1)));
    check_lost(lost_moved, 9, domain);
    check_store_counts(domain, 1, 3);
    probe(domain, probes);
    command(domain, OP_DELETE, lost_moved, 9, .expect_code(2));

    // the other copy does not hold it either; this refresh also puts a single error into entry 0
    probes.push_back(32'h0a05_0505);
    ecc_fault(domain, OP_REFRESH, 5, 0, 6, 0, 1'b0, probes, "result entry 0");
    check_domain_status(domain, "after route-store errors");
  endtask

  // one /8 route with single errors in its stored and its table result word
  task automatic ecc_single_route(int domain);
    logic [31:0] probes [$];
    for (int i = 0; i < 12; i++)
      probes.push_back({8'd10, 24'($urandom)});
    probes.push_back(32'h0b00_0000);
    probes.push_back(32'h0900_0001);

    command(domain, OP_LOAD, 32'h0a00_0000, 8, entry(16'h0808, 8'hc6, 2), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 1, 9, 0, 1'b0)));
    ecc_fault(domain, OP_DEFAULT, 5, 1, 3, 0, 1'b0, probes, "the /8 result");
    check_store_counts(domain, 1, 0);
    ecc_fault(domain, OP_REFRESH, 5, 1, 30, 0, 1'b0, probes, "the /8 result again");

    command(domain, OP_ADD, 32'h0a00_0000, 8, entry(16'h0808, 8'hc6, 2), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 1, 21, 0, 1'b0)));
    check_store_counts(domain, 2, 0);
    clear_errors(domain);
    probe(domain, probes);
    check_errors(domain, "after a second single error in the stored route");

    ecc_fault(domain, OP_REFRESH, 5, 1, 8, 27, 1'b1, probes, "the /8 result, uncorrectable");
  endtask

  // A scan that corrects a route-store word writes it back, so every upset is counted once and a
  // second upset in the same word is corrected in turn. The second one reaches the word through a
  // delete, which moves the last route's words into the freed slot as they were read.
  task automatic ecc_store_rewrite(int domain);
    logic [31:0] freed = 32'h0a30_0000;
    logic [31:0] moved = 32'h0a63_0100;
    logic [31:0] probes [$];
    logic [31:0] first_reading;
    logic [31:0] last_reading;
    route_t      last;
    probes = '{moved, 32'h0a63_01ff, 32'h0a63_0200, 32'h0a63_0000, 32'h0a62_0100, freed, 32'h0a30_ffff};

    // an empty store, so that no other word moves the counter
    while (model[domain].routes.size() > 0) begin
      last = model[domain].routes[model[domain].routes.size() - 1];
      command(domain, OP_DELETE, {8'd10, last.prefix}, int'(last.length), .expect_code(0));
    end
    reg_read(dom_store(domain), first_reading);
    if (first_reading[7:0] > 8'd252)
      fail($sformatf("DOM_STORE%0d reads %h, too near saturation to count two upsets", domain, first_reading));

    // key word of slot 1, corrected by the refresh
    command(domain, OP_LOAD, freed, 16, entry(16'h3030, 8'h30, 1), 0);
    command(domain, OP_LOAD, moved, 24, entry(16'h6301, 8'h63, 2), 0, .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 2, 13, 0, 1'b0)));
    command(domain, OP_REFRESH, .expect_code(0));

    // the same key word, moved to slot 0 with another bit inverted
    command(domain, OP_DELETE, freed, 16, .expect_code(0), .inject_on(1'b1),
            .inject(inject_word(domain, 6, 0, 0, 22, 0, 1'b0)));
    command(domain, OP_REFRESH, .expect_code(0));

    reg_read(dom_store(domain), last_reading);
    if (int'(last_reading[7:0]) != int'(first_reading[7:0]) + 2 || last_reading[15:8] != first_reading[15:8])
      fail($sformatf("DOM_STORE%0d moves from %h to %h over two upsets of one word, expected 2 corrected",
                     domain, first_reading, last_reading));
    probe(domain, probes);
    check_domain_status(domain, "after two upsets of one route-store word");
  endtask

  task automatic test_ecc();
    for (int d = 0; d < 4; d++)
      use_image[d] = 1'b1;
    fork
      ecc_levels(0, 1'b0);
      ecc_levels(1, 1'b1);
      ecc_store(2);
      begin
        ecc_single_route(3);
        ecc_store_rewrite(3);
      end
    join
  endtask

  // memory BIST

  // ten operations on each of 256 words in each of six macros
  localparam int MARCH_CYCLES = 10 * 256 * 6;
  longint bist_start_cycle = 0;

  // BIST_STATUS at the end of the last run, and the route counts that DOM_STATUS must show while
  // a run is in progress (-1 where the count is not known)
  logic [31:0] bist_status_last = '0;
  int          kept_routes [4] = '{-1, -1, -1, -1};

  function automatic logic [31:0] bist_result(logic [3:0] domains, bit stores);
    return {23'd0, stores, domains, 1'b0, domains != 4'd0 || stores, 1'b1, 1'b0};
  endfunction

  // The result of the last run stays in BIST_STATUS and on test_mbist_fail until done rises.
  // Each may change one sample ahead of done, because fail is loaded a cycle before done and the
  // two pins pass synchronizers of their own.
  task automatic wait_bist_done(string how, logic [31:0] expected = 32'h2);
    logic [31:0] status;
    logic [31:0] routes [4];
    int          polls = 0;
    bit          status_moved = 1'b0;
    bit          polling = 1'b1;
    fork
      begin
        forever begin
          for (int d = 0; d < 4; d++)
            if (kept_routes[d] >= 0)
              reg_read(dom_status(d), routes[d]);
          reg_read(REG_BIST_STATUS, status);
          if (status[1])
            break;
          if (!status[0])
            fail($sformatf("BIST_STATUS reads %h while BIST should run (%s)", status, how));
          if (status_moved)
            fail($sformatf("BIST_STATUS reads %h while BIST still runs (%s)", status, how));
          status_moved = status[8:2] !== bist_status_last[8:2];
          for (int d = 0; d < 4; d++)
            if (kept_routes[d] >= 0 && int'(routes[d][15:8]) != kept_routes[d])
              fail($sformatf("DOM_STATUS%0d reads %h during BIST, not its %0d routes (%s)", d, routes[d],
                             kept_routes[d], how));
          for (int p = 0; p < 32; p++)
            if (req_ready[p] === 1'b1 && cycle - bist_start_cycle < MARCH_CYCLES)
              fail($sformatf("req%0d_ready high %0d cycles into BIST", p, cycle - bist_start_cycle));
          polls++;
          if (polls > 5000) begin
            fail($sformatf("BIST never ends (%s)", how));
            break;
          end
          repeat (20) @(negedge pclk);
        end
        polling = 1'b0;
      end
      begin
        bit done_fell = 1'b0;
        bit pin_moved = 1'b0;
        int late = 0;
        forever begin
          @(negedge scan_clk);
          if (test_mbist_done === 1'b1) begin
            if (done_fell)
              break;
          end else begin
            done_fell = 1'b1;
            if (pin_moved)
              fail($sformatf("test_mbist_fail changes while BIST still runs (%s)", how));
            pin_moved = test_mbist_fail !== bist_status_last[2];
          end
          if (!polling) begin
            late++;
            if (late > 4) begin
              fail($sformatf("test_mbist_done %s (%s)", done_fell ? "stays low after BIST_STATUS shows done" :
                             "does not fall during BIST", how));
              break;
            end
          end
        end
      end
    join
    if (status !== expected)
      fail($sformatf("BIST_STATUS reads %h after BIST, expected %h (%s)", status, expected, how));
    bist_status_last = status;
    kept_routes = '{-1, -1, -1, -1};
    repeat (4) @(negedge scan_clk);
    if (test_mbist_done !== 1'b1 || test_mbist_fail !== expected[2])
      fail($sformatf("test_mbist_done %b test_mbist_fail %b after BIST, expected 1 %b (%s)", test_mbist_done,
                     test_mbist_fail, expected[2], how));
  endtask

  // once every port has dropped ready and every accepted request is answered, the tables count as empty
  task automatic bist_entered();
    bit waiting = 1'b1;
    int waited = 0;
    while (waiting) begin
      @(negedge clk_core);
      waiting = 1'b0;
      for (int p = 0; p < 32; p++)
        if (req_ready[p] === 1'b1 || pending[p].size() > 0)
          waiting = 1'b1;
      waited++;
      if (waited > 3000) begin
        fail("ports do not drain for BIST");
        break;
      end
    end
    bist_start_cycle = cycle;
    for (int d = 0; d < 4; d++) begin
      int copy = active_copy[d];
      clear_domain(d);
      active_copy[d] = copy;
    end
    reg_expect(REG_STATUS, 32'h2, "STATUS during BIST");
  endtask

  task automatic after_bist(string how);
    logic [31:0] status;
    wait_available();
    for (int d = 0; d < 4; d++) begin
      reg_read(dom_status(d), status);
      if (status[2] || !status[1] || status[15:8] != 0)
        fail($sformatf("DOM_STATUS%0d reads %h after BIST (%s)", d, status, how));
      active_copy[d] = int'(status[0]);
    end
    repeat (300) @(negedge clk_core);
  endtask

  task automatic test_bist();
    command_state state;
    int           waited;
    base_routes_all();
    refresh_all();
    set_all_traffic(100);
    repeat (100) @(negedge clk_core);

    // through BIST_CTRL, while domain 0 runs a command
    begin_command(state, 0, OP_ADD, 32'h0a14_0000, 16, entry(16'h1414, 8'h14, 1), 0);
    forbid_flip[0] = 1'b1;
    repeat (30) @(negedge clk_core);
    reg_write(REG_BIST_CTRL, 32'h1);
    fork
      end_command(state, 1'b1);
      bist_entered();
    join
    expect_slverr(1'b1, REG_CMD, {26'd0, 2'd1, 1'b0, 3'(OP_REFRESH)}, "CMD during BIST");
    wait_bist_done("BIST_CTRL");
    after_bist("BIST_CTRL");

    // through the test controller
    @(negedge scan_clk);
    test_mbist_start = 1'b1;
    repeat (2) @(negedge scan_clk);
    test_mbist_start = 1'b0;
    waited = 0;
    while (test_mbist_done !== 1'b0) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 20) begin
        fail("test_mbist_done does not fall after test_mbist_start");
        break;
      end
    end
    bist_entered();

    // a second rising edge while BIST runs is ignored, and the start stays high from here on
    test_mbist_start = 1'b1;
    wait_bist_done("test_mbist_start");
    after_bist("test_mbist_start");
    drain();
    reg_expect(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a start during BIST");
    reg_expect(REG_STATUS, 32'h3, "STATUS after a start during BIST");

    // with scan_clk stopped before the reset nothing can start BIST, even with the start held high
    scan_running = 1'b0;
    #100;
    set_all_traffic(50);
    pulse_core_reset();
    watch_clear(core_release_cycle);
    wait_available();
    check_reset_state();
    repeat (300) @(negedge clk_core);
    reg_expect(REG_BIST_STATUS, '0, "BIST_STATUS with scan_clk stopped");
    test_mbist_start = 1'b0;
    scan_running = 1'b1;
    repeat (10) @(negedge scan_clk);
    reg_expect(REG_BIST_STATUS, '0, "BIST_STATUS once scan_clk runs again");
    reg_expect(REG_STATUS, 32'h3, "STATUS once scan_clk runs again");
    drain();
  endtask

  // BIST with faulty macros

  localparam string DOMAIN_MACROS [6] = '{"u_root.g_narrow.u_macro", "u_level1.g_wide.u_macro",
                                          "u_level2.g_wide.u_macro", "u_level3.g_wide.u_macro",
                                          "u_level4.g_wide.u_macro", "u_result.g_wide.u_macro"};

  function automatic string store_macro(int domain);
    return $sformatf("u_store%0d.g_wide.u_macro", domain);
  endfunction

  function automatic string domain_macro(int domain, int memory);
    return $sformatf("u_domain%0d.%s", domain, DOMAIN_MACROS[memory]);
  endfunction

  task automatic check_fault_takers(string how);
    if (fault_takers != macro_faults.size())
      fail($sformatf("%0d of %0d faults taken by a macro (%s)", fault_takers, macro_faults.size(), how));
  endtask

  task automatic test_bist_fault();
    longint writes;

    // the table clear after reset is the only functional write so far
    for (int d = 0; d < 4; d++) begin
      foreach (DOMAIN_MACROS[m]) begin
        writes = writes_of(domain_macro(d, m));
        if (writes != CLEAR_CYCLES)
          fail($sformatf("%s: %0d functional writes counted after reset, not %0d", domain_macro(d, m), writes,
                         CLEAR_CYCLES));
      end
      writes = writes_of(store_macro(d));
      if (writes != 0)
        fail($sformatf("%s: %0d functional writes counted after reset, not 0", store_macro(d), writes));
    end

    // A stuck bit in the second macro of partition 2, through BIST_CTRL. Its march ends before the
    // route stores' does, and the route counts must hold until the run ends.
    base_routes_all();
    stick_data_bit(domain_macro(2, 1), 200, 33, 1'b0);
    for (int d = 0; d < 4; d++)
      kept_routes[d] = model[d].routes.size();
    reg_write(REG_BIST_CTRL, 32'h1);
    bist_entered();
    wait_bist_done("partition 2 level-1 bit 33 stuck at 0", bist_result(4'b0100, 1'b0));
    check_fault_takers("partition 2");
    clear_macro_faults();
    after_bist("partition 2 fault");

    // Two coupling faults on bit 9 of word 4 of route store 3, from words 3 and 5. March C- in
    // its up order sees the first before the victim's read and the second after it; in any order
    // that meets both aggressors first, the second masks the first.
    couple_cells(store_macro(3), 3, 4, 9, 1'b1);
    couple_cells(store_macro(3), 5, 4, 9, 1'b0);
    @(negedge scan_clk);
    test_mbist_start = 1'b1;
    repeat (2) @(negedge scan_clk);
    test_mbist_start = 1'b0;
    bist_entered();
    wait_bist_done("route store 3 coupled cells", bist_result(4'b0000, 1'b1));
    check_fault_takers("route store 3");
    clear_macro_faults();
    after_bist("route store 3 fault");

    // with every fault removed the result is clean again
    reg_write(REG_BIST_CTRL, 32'h1);
    bist_entered();
    wait_bist_done("no fault");
    after_bist("no fault");

    base_routes_all();
    set_all_traffic(60);
    repeat (300) @(negedge clk_core);
    drain();
  endtask

  // core reset

  task automatic core_reset_in_command_write(int domain, int offset);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    realtime     asserted;
    apb_lock.get(1);
    bus_write(REG_CMD_PREFIX, {8'd10, 8'(100 + offset), 16'd0});
    bus_write(REG_CMD_LENGTH, 32'd16);
    bus_write(REG_CMD_RESULT, 32'(entry(offset, 0, 0)));
    transfer_end = 0;
    fork
      apb_transfer(1'b1, REG_CMD, {26'd0, 2'(domain), 1'b0, 3'(OP_ADD)}, data, error, aborted);
      begin
        @(negedge pclk);
        repeat (offset) @(negedge pclk);
        #5;
        asserted = $realtime;
        pulse_core_reset();
      end
    join
    apb_lock.put(1);
    if (transfer_end > asserted + CORE_RESET_SEEN_NS && !error)
      fail($sformatf("CMD write cut by a core reset at pclk cycle %0d ends without pslverr %0.1f ns after it",
                     offset, transfer_end - asserted));
    $display("reset_core: reset at pclk cycle %0d of a CMD write, transfer ends %0.1f ns after it, pslverr %0d",
             offset, transfer_end - asserted, error);
    wait_available();
    check_reset_state();
  endtask

  task automatic test_reset_core();
    command_state state;
    logic [31:0]  data;
    bit           error;
    bit           aborted;
    realtime      asserted;
    base_routes_all();
    set_all_traffic(70);
    repeat (100) @(negedge clk_core);

    // in mid-traffic and mid-command, with a read crossing to the core
    begin_command(state, 1, OP_ADD, 32'h0a31_0000, 16, entry(16'h3131, 8'h31, 1), 0);
    fork
      end_command(state);
    join_none
    repeat (150) @(negedge clk_core);
    apb_lock.get(1);
    transfer_end = 0;
    fork
      apb_transfer(1'b0, dom_status(2), '0, data, error, aborted);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #5;
        asserted = $realtime;
        core_reset_asserted();
      end
    join
    apb_lock.put(1);
    if (transfer_end > asserted + CORE_RESET_SEEN_NS && (!error || data !== '0))
      fail($sformatf("read cut by a core reset ends with pslverr %0d and data %h", error, data));

    // the first cycle after the reset
    #(80 - ($realtime - asserted));
    core_reset_released();
    fork
      watch_clear(core_release_cycle);
    join_none
    apb_lock.get(1);
    apb_transfer(1'b1, REG_CMD, {26'd0, 2'd0, 1'b0, 3'(OP_REFRESH)}, data, error, aborted);
    if (!error)
      fail("CMD in the first cycle after a core reset ends without pslverr");
    apb_transfer(1'b0, dom_status(0), '0, data, error, aborted);
    if (error ? (data !== '0) : ((data & ~32'h2) !== '0))
      fail($sformatf("DOM_STATUS0 during the table clear reads %h, pslverr %0d", data, error));
    apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted);
    if (error || data[0])
      fail($sformatf("STATUS during the table clear reads %h, pslverr %0d", data, error));
    apb_lock.put(1);
    wait_available();
    check_reset_state();
    repeat (300) @(negedge clk_core);

    // at each pclk cycle of a command write
    for (int offset = 0; offset < 8; offset++)
      core_reset_in_command_write(offset % 4, offset);

    command(3, OP_ADD, DEEP, 32, entry(16'h3333, 8'h33, 3), 0);
    repeat (100) @(negedge clk_core);
    drain();
  endtask

  // APB reset

  task automatic apb_reset_in_transfer(int domain, int offset, bit write);
    logic [31:0]     data;
    logic [31:0]     previous [4];
    logic [31:0]     later;
    bit              error;
    bit              aborted;
    logic [31:0]     prefix = {8'd10, 8'(64 + 8 * offset + domain), 16'd0};
    logic [25:0]     value = entry(16'h6400 + offset, $urandom, $urandom);
    lpm_domain_model next;
    int              code;
    for (int d = 0; d < 4; d++)
      reg_read(dom_status(d), previous[d]);
    apb_lock.get(1);
    if (write) begin
      bus_write(REG_CMD_PREFIX, prefix);
      bus_write(REG_CMD_LENGTH, 32'd16);
      bus_write(REG_CMD_RESULT, 32'(value));
    end
    fork
      if (write)
        apb_transfer(1'b1, REG_CMD, {26'd0, 2'(domain), 1'b0, 3'(OP_LOAD)}, data, error, aborted);
      else
        apb_transfer(1'b0, dom_status(domain), '0, data, error, aborted);
      begin
        @(negedge pclk);
        repeat (offset) @(negedge pclk);
        #5;
        pulse_apb_reset();
      end
    join

    // the first cycle after the reset
    apb_transfer(1'b0, REG_ID, '0, data, error, aborted);
    if (error || aborted || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after an APB reset gives %h, pslverr %0d", data, error));
    apb_lock.put(1);

    for (int d = 0; d < 4; d++) begin
      int polls = 0;
      forever begin
        reg_read(dom_status(d), later);
        if (!later[2] || polls > 200)
          break;
        polls++;
      end
      if (write && d == domain && later[15:8] == previous[d][15:8] + 1) begin
        if (later[6:3] != 4'b0001 || later[1:0] != previous[d][1:0])
          fail($sformatf("DOM_STATUS%0d reads %h after a load cut by an APB reset", d, later));
        next = copy_model(model[d]);
        code = next.load(prefix, 16, value);
        model[d] = next;
        target[d] = next;
        $display("reset_apb: reset at pclk cycle %0d of a CMD write, the load was carried out", offset);
      end else if (later !== previous[d]) begin
        fail($sformatf("DOM_STATUS%0d changes from %h to %h after an APB reset at pclk cycle %0d", d, previous[d],
                       later, offset));
      end else if (write && d == domain) begin
        $display("reset_apb: reset at pclk cycle %0d of a CMD write, the load was dropped", offset);
      end
    end
  endtask

  // With the core running, the first access after an APB reset already sees it up and available,
  // and a crossing access reaches it.
  task automatic apb_reset_first_access(int delay_ns, logic [11:0] address, string name);
    logic [31:0] expected;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    reg_read(address, expected);
    apb_lock.get(1);
    @(negedge pclk);
    #(delay_ns);
    pulse_apb_reset();
    apb_transfer(1'b0, address, '0, data, error, aborted);
    apb_lock.put(1);
    if (error || aborted || data !== expected)
      fail($sformatf("%s read first after an APB reset released %0d ns after a pclk fall: %h, pslverr %0d, expected %h",
                     name, delay_ns, data, error, expected));
  endtask

  task automatic test_reset_apb();
    command_state state;
    int           length;
    base_routes_all();
    set_all_traffic(60);
    repeat (100) @(negedge clk_core);

    // a command running in the core completes through an APB reset
    begin_command(state, 1, OP_ADD, 32'h0a31_0000, 16, entry(16'h3131, 8'h31, 1), 0);
    repeat (30) @(negedge clk_core);
    pulse_apb_reset();
    reg_expect(REG_ID, ID_VALUE, "ID after an APB reset");
    end_command(state);

    // each pclk cycle of a command write and of a crossing read
    command(3, OP_LOAD, 32'h0a3f_0000, 16, entry(16'h3f3f, 8'h3f, 0), 0);
    length = transfer_cycles;
    for (int offset = 0; offset <= length + 1; offset++)
      apb_reset_in_transfer(offset % 4, offset, 1'b1);
    for (int offset = 0; offset <= length + 1; offset++)
      apb_reset_in_transfer(offset % 4, offset, 1'b0);
    refresh_all();
    repeat (300) @(negedge clk_core);

    for (int delay = 1; delay < 20; delay += 6) begin
      apb_reset_first_access(delay, REG_STATUS, "STATUS");
      apb_reset_first_access(delay, dom_status(delay % 4), $sformatf("DOM_STATUS%0d", delay % 4));
    end

    // both resets together
    pulse_both_resets();
    fork
      watch_clear(core_release_cycle);
    join_none
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after both resets");
    wait_available();
    check_reset_state();
    repeat (300) @(negedge clk_core);
    drain();
  endtask

  // latency

  // single lookups, pairs on one port and pairs on two ports, at every phase of the 8-cycle slot
  task automatic latency_probes();
    longint start;
    for (int phase = 0; phase < 8; phase++) begin
      for (int shape = 0; shape < 3; shape++) begin
        for (int d = 0; d < 4; d++)
          wait_idle(d);
        @(negedge clk_core);
        start = cycle + 8 - ((cycle + 8) % 8) + phase;
        for (int d = 0; d < 4; d++) begin
          case (shape)
            0: queue_request(8 * d + phase, pick_address(d), 1'($urandom), start, PROBE_ALONE);
            1: begin
              queue_request(8 * d + (phase + 3) % 8, pick_address(d), 1'b0, start, PROBE_ALONE);
              queue_request(8 * d + (phase + 3) % 8, pick_address(d), 1'b1, start, PROBE_ALONE);
            end
            2: begin
              queue_request(8 * d + phase, pick_address(d), 1'b0, start, PROBE_TWO_PORTS, phase);
              queue_request(8 * d + (phase + 5) % 8, pick_address(d), 1'b1, start, PROBE_TWO_PORTS, phase);
            end
          endcase
        end
      end
    end
    for (int d = 0; d < 4; d++)
      wait_idle(d);
  endtask

  // two ports accepted together give 22 and 23 only where the write slot falls in their issue cycles
  task automatic check_pairs();
    int late;
    int first;
    for (int d = 0; d < 4; d++) begin
      late = 0;
      first = -1;
      for (int phase = 0; phase < 8; phase++) begin
        if (pair_latency[d][phase] == LATENCY + 1) begin
          late++;
          if (first < 0 || (phase == 7 && first == 0))
            first = phase;
        end else if (pair_latency[d][phase] != LATENCY) begin
          fail($sformatf("domain %0d two-port pair at phase %0d: latency %0d", d, phase, pair_latency[d][phase]));
        end
      end
      if (late != 2 || pair_latency[d][(first + 1) % 8] != LATENCY + 1)
        fail($sformatf("domain %0d: two-port pairs are late at %0d phases, not at two adjacent ones", d, late));
    end
  endtask

  task automatic print_latency();
    if (alone_count == 0)
      fail("no uncontended lookups measured");
    $display("latency: %0d uncontended lookups, %0d to %0d cycles", alone_count, alone_min, alone_max);
    $display("FIGURE latency_max_cycles %0d", alone_max);
    $display("FIGURE latency_spread_cycles %0d", alone_max - alone_min);
  endtask

  task automatic host_route_round(int domain);
    command(domain, OP_ADD, 32'h0a01_0203, 32, entry(16'h1032, 8'h5a, 1), 0);
    command(domain, OP_DELETE, 32'h0a01_0203, 32, .expect_code(0));
  endtask

  // refreshes of the empty tables with no lookups, each read where the flip and the end are due
  task automatic exact_lengths(int domain);
    repeat (256 * domain) @(negedge clk_core);
    for (int i = 0; i < 4; i++) begin
      exact_side[domain] = i < 2 ? 1 : 2;
      command(domain, OP_REFRESH, .expect_code(0));
    end
    exact_side[domain] = 0;
  endtask

  task automatic test_latency();
    command_state states [4];

    // A host route is added and deleted in every domain first, so that the refreshes follow
    // rebuilds that wrote every level, and not only the state that reset leaves.
    fork
      host_route_round(0);
      host_route_round(1);
      host_route_round(2);
      host_route_round(3);
    join

    fork
      exact_lengths(0);
      exact_lengths(1);
      exact_lengths(2);
      exact_lengths(3);
    join
    if (lengths_exact != 16)
      fail($sformatf("%0d of 16 refreshes of empty tables had their length checked exactly", lengths_exact));
    base_routes_all();
    for (int d = 0; d < 4; d++)
      begin_command(states[d], d, OP_REFRESH, .expect_code(0));
    latency_probes();
    for (int d = 0; d < 4; d++)
      end_command(states[d]);
    latency_probes();
    check_pairs();
    print_latency();
  endtask

  // peak workload

  bit     refreshing = 1'b0;
  int     refresh_loops = 0;
  int     refreshes [4];
  longint refresh_cycles [4];

  task automatic refresh_loop(int domain);
    longint began;
    refresh_loops++;
    refreshes[domain] = 0;
    refresh_cycles[domain] = 0;
    while (refreshing) begin
      began = cycle;
      command(domain, OP_REFRESH, .expect_code(0));
      refresh_cycles[domain] += cycle - began;
      refreshes[domain]++;
    end
    refresh_loops--;
  endtask

  // A rebuild reads every stored route for each root entry and each node before it writes that
  // word. With two routes a root entry costs eight cycles, so the rebuild still offers a write for
  // every write slot. Each further route costs a cycle more and leaves slots empty.
  task automatic workload_routes();
    for (int d = 0; d < 4; d++) begin
      command(d, OP_LOAD, DEEP, 32, entry(16'h100 * (d + 1), $urandom, $urandom), 0);
      command(d, OP_LOAD, 32'h0a63_0100, 24, entry(16'h100 * (d + 1) + 1, $urandom, $urandom), 0);
    end
  endtask

  // the macros of one partition, by the name that the memory models record
  function automatic bit in_domain(string name, int domain);
    string key = $sformatf("u_domain%0d", domain);
    for (int i = 0; i + key.len() < name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key && (name[i + key.len()] < "0" || name[i + key.len()] > "9"))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint domain_writes(int domain);
    longint sum = 0;
    foreach (macro_names[i])
      if (in_domain(macro_names[i], domain))
        sum += macro_writes[i];
    return sum;
  endfunction

  task automatic test_workload();
    int     window = 2400;
    int     lowest = 1000;
    int     lowest_writes = 1000;
    int     permille;
    int     begun [4];
    int     words;
    int     write_slots [4];
    longint written [4];
    longint from_ns;
    workload_routes();
    refreshing = 1'b1;
    fork
      refresh_loop(0);
      refresh_loop(1);
      refresh_loop(2);
      refresh_loop(3);
    join_none
    latency_probes();

    // The window opens once every domain has started another refresh, so that it holds the flip
    // of each command but not the gap between two commands.
    set_all_traffic(100);
    for (int d = 0; d < 4; d++)
      begun[d] = serial[d];
    for (int d = 0; d < 4; d++)
      while (serial[d] == begun[d])
        @(negedge clk_core);
    repeat (100) @(negedge clk_core);
    from_ns = longint'($realtime);
    window_first = cycle + 1;
    window_end = window_first + window;
    window_open = 1'b1;

    // a write slot counts once however many macros of the partition it writes
    for (int d = 0; d < 4; d++) begin
      written[d] = domain_writes(d);
      write_slots[d] = 0;
    end
    while (cycle < window_end) begin
      @(negedge clk_core);
      for (int d = 0; d < 4; d++) begin
        if (domain_writes(d) != written[d])
          write_slots[d]++;
        written[d] = domain_writes(d);
      end
    end
    window_open = 1'b0;
    $display("FIGURE peak_from_ns %0d", from_ns);
    $display("FIGURE peak_to_ns %0d", longint'($realtime));
    set_all_traffic(0);
    refreshing = 1'b0;
    wait (refresh_loops == 0);
    drain();

    for (int d = 0; d < 4; d++) begin
      permille = window_count[d] * 1000 / window;
      words = 2 * (256 + model[d].results_used + model[d].nodes_used.sum());
      $display("workload: domain %0d gives %0d results in %0d cycles, %0d refreshes of %0d table words, %0d cycles each",
               d, window_count[d], window, refreshes[d], words, refresh_cycles[d] / refreshes[d]);
      if (window_count[d] != window * 7 / 8)
        fail($sformatf("domain %0d issues %0d lookups in %0d saturated cycles", d, window_count[d], window));
      if (permille < lowest)
        lowest = permille;
      // Sign-off's power run takes the kit's memory models, which record no writes, so there the
      // figure is left out and said so; the bench and netlist runs take it.
      if (macro_names.size() == 0)
        continue;
      permille = write_slots[d] * 1000 / (window / 8);
      $display("FIGURE peak_write_slots_permille_domain%0d %0d", d, permille);
      if (permille > 1000 || permille < 950)
        fail($sformatf("domain %0d writes its tables in %0d of %0d write slots", d, write_slots[d], window / 8));
      if (permille < lowest_writes)
        lowest_writes = permille;
    end
    $display("FIGURE issue_permille %0d", lowest);
    if (macro_names.size() == 0)
      $display("workload: the memory models record no writes, so write slots are not counted");
    else
      $display("FIGURE peak_write_slots_permille %0d", lowest_writes);
    print_latency();
    $display("workload: %0d lookups checked in %0d cycles from reset", lookups_checked, cycle);
  endtask

  // run

  realtime watchdog_ns = 5_000_000;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #10000;
    fail($sformatf("run %s hangs", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    start_run();
    case (test_name)
      "directed":   test_directed();
      "random":     test_random();
      "flip":       test_flip();
      "full":       test_full();
      "ecc":        test_ecc();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "latency":    test_latency();
      "workload":   test_workload();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    drain();
    check_run_end();
    $display("run %s: %0d lookups checked, %0d commands, longest latency %0d cycles", test_name, lookups_checked,
             commands_done, latency_top);
    if (lookups_checked == 0)
      fail("no lookup was checked");
    $display("run %s: %0d command lengths checked, %0d of them exactly", test_name, lengths_checked, lengths_exact);
    if (lengths_checked == 0)
      fail("no command length was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
