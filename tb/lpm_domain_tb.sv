`timescale 1ns/1ps

module lpm_domain_tb;
  import lpm_model_pkg::*;
  import lpm_macro_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic        timed;
  } request_t;

  typedef struct packed {
    logic [63:0] data;
    int          accepted;
    logic        timed;
  } pending_t;

  typedef struct packed {
    logic [63:0] request;
    logic [50:0] expected;
    logic [50:0] mask;
    int          accepted;
    int          issued;
    int          due;
    logic        timed;
    logic [7:0]  single_errors;
    logic [7:0]  double_errors;
  } flight_t;

  typedef struct packed {
    logic        flip;
    logic [2:0]  memory;
    logic        copy;
    logic [7:0]  address;
    logic [63:0] data;
  } update_t;

  typedef struct packed {
    int         finished;
    logic [7:0] single_errors;
    logic [7:0] double_errors;
  } finished_t;

  typedef enum int {RESET, CLEAR, RUN, BIST} phase_t;

  localparam int MARCH_CYCLES = 6 * 10 * 256;
  localparam int MACRO_CYCLES = 10 * 256 + 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int NONE = -1000000;

  // clock and reset

  real period_ns = 6.667;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   edge_count = 0;
  bit   started = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // partition under test

  logic        req_valid [8];
  logic [63:0] req_data [8];
  logic        req_ready [8];
  logic        rsp_valid [8];
  logic [50:0] rsp_data [8];

  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic        upd_flip = 1'b0;
  logic [2:0]  upd_mem = '0;
  logic        upd_copy = 1'b0;
  logic [7:0]  upd_addr = '0;
  logic [63:0] upd_data = '0;

  logic        sts_active;
  logic        sts_drained;
  logic        sts_ready;
  logic        sts_clear = 1'b0;
  logic        sts_err_valid;
  logic        sts_err_double;
  logic [2:0]  sts_err_mem;
  logic        sts_err_copy;
  logic [7:0]  sts_err_addr;
  logic [7:0]  sts_cnt_single;
  logic [7:0]  sts_cnt_double;

  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [3:0]  test_scan_out;

  initial begin
    for (int port = 0; port < 8; port++) begin
      req_valid[port] = 1'b0;
      req_data[port] = '0;
    end
  end

  lpm_domain dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (rsp_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (rsp_data[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (rsp_data[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (rsp_data[3]),
    .req4_valid     (req_valid[4]),
    .req4_data      (req_data[4]),
    .req4_ready     (req_ready[4]),
    .rsp4_valid     (rsp_valid[4]),
    .rsp4_data      (rsp_data[4]),
    .req5_valid     (req_valid[5]),
    .req5_data      (req_data[5]),
    .req5_ready     (req_ready[5]),
    .rsp5_valid     (rsp_valid[5]),
    .rsp5_data      (rsp_data[5]),
    .req6_valid     (req_valid[6]),
    .req6_data      (req_data[6]),
    .req6_ready     (req_ready[6]),
    .rsp6_valid     (rsp_valid[6]),
    .rsp6_data      (rsp_data[6]),
    .req7_valid     (req_valid[7]),
    .req7_data      (req_data[7]),
    .req7_ready     (req_ready[7]),
    .rsp7_valid     (rsp_valid[7]),
    .rsp7_data      (rsp_data[7]),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_flip       (upd_flip),
    .upd_mem        (upd_mem),
    .upd_copy       (upd_copy),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .sts_active     (sts_active),
    .sts_drained    (sts_drained),
    .sts_ready      (sts_ready),
    .sts_clear      (sts_clear),
    .sts_err_valid  (sts_err_valid),
    .sts_err_double (sts_err_double),
    .sts_err_mem    (sts_err_mem),
    .sts_err_copy   (sts_err_copy),
    .sts_err_addr   (sts_err_addr),
    .sts_cnt_single (sts_cnt_single),
    .sts_cnt_double (sts_cnt_double),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .test_scan_en   (1'b0),
    .test_scan_in   (4'd0),
    .test_scan_out  (test_scan_out)
  );

  // failures

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // bench state

  lpm_memory_image image;
  lpm_domain_model model;

  request_t send_queue [8][$];
  pending_t pending [8][$];
  flight_t  flight [8][$];
  update_t  update_queue [$];
  bit       stream [8];
  int       idle_percent = 0;
  logic [31:0] address_pool [$];

  bit       accept_planned [8];
  pending_t planned [8];
  bit       update_planned = 1'b0;
  update_t  planned_update;
  bit       clear_request = 1'b0;
  bit       bist_request = 1'b0;
  int       occupancy_before [8];

  bit       buffer_valid = 1'b0;
  update_t  buffer_entry;
  int       buffer_accepted = NONE;
  int       buffer_issue = NONE;
  int       upd_ready_due = NONE;
  int       update_accepted_edge = NONE;
  int       updates_accepted = 0;
  int       writes_accepted = 0;

  bit       phase_known = 1'b0;
  int       write_phase = 0;
  bit       pointer_known = 1'b0;
  int       last_port = 0;

  int       active_copy = 0;
  int       active_shown = 0;
  int       active_change_edge = NONE;
  int       drained_low_from = NONE;
  int       drained_low_until = NONE;
  int       drained_high_from = NONE;

  phase_t   state = RESET;
  int       release_edge = NONE;
  int       run_start = NONE;
  int       bist_edge = NONE;
  bit       bist_ran = 1'b0;
  int       bist_end_edge = NONE;
  int       fault_macro = -1;
  bit       bist_failed = 1'b0;
  bit       fail_shown = 1'b0;
  int       fail_edge = NONE;

  int          expect_single = 0;
  int          expect_double = 0;
  int          finished_single = 0;
  int          finished_double = 0;
  finished_t   finished_queue [$];
  bit          record_valid = 1'b0;
  int          record_time = 0;
  table_error_t record;
  bit          seen_valid = 1'b0;
  logic [12:0] seen_record = '0;

  int       results_seen = 0;
  int       timed_count = 0;
  int       latency_min = 1000;
  int       latency_max = 0;
  int       window_start = NONE;
  int       window_end = NONE;
  int       window_results = 0;
  int       window_writes = 0;

  // requests

  function automatic logic [63:0] make_request(logic [31:0] address, int kind);
    logic [63:0] request;
    request = {$urandom, $urandom};
    request[31:0] = address;
    if (kind >= 0)
      request[32] = 1'(kind);
    return request;
  endfunction

  function automatic void send(int port, logic [31:0] address, int kind = -1, bit timed = 1'b0);
    request_t request;
    request.data = make_request(address, kind);
    request.timed = timed;
    send_queue[port].push_back(request);
  endfunction

  function automatic logic [31:0] pool_address();
    return address_pool[$urandom_range(address_pool.size() - 1)];
  endfunction

  function automatic int occupancy(int port);
    return pending[port].size() + int'(accept_planned[port]);
  endfunction

  // reference for each issued lookup

  function automatic int saturate(int count);
    return (count > 255) ? 255 : count;
  endfunction

  function automatic void account_errors(int issued, ref flight_t entry);
    entry.single_errors = '0;
    entry.double_errors = '0;
    foreach (image.errors[i]) begin
      table_error_t error = image.errors[i];
      // the memories are corrected three cycles apart in walk order
      int detected = issued + 3 * int'(error.memory);
      if (error.uncorrectable) begin
        expect_double = saturate(expect_double + 1);
        entry.double_errors++;
      end else begin
        expect_single = saturate(expect_single + 1);
        entry.single_errors++;
      end
      if (!record_valid || detected < record_time ||
          (detected == record_time && error.memory < record.memory)) begin
        record_valid = 1'b1;
        record_time = detected;
        record = error;
      end
    end
  endfunction

  function automatic void issue_lookup(int port, int edge_index);
    pending_t request = pending[port].pop_front();
    flight_t  entry;
    entry.request = request.data;
    entry.accepted = request.accepted;
    entry.issued = edge_index;
    // due is the edge that loads rsp_valid, which a sampler first sees high
    // one edge later, so the latency is due minus the accept edge
    entry.due = (edge_index == request.accepted + 2) ? edge_index + 20 : edge_index + 19;
    entry.timed = request.timed;
    image.lookup(request.data, port, active_copy, entry.expected, entry.mask);
    account_errors(edge_index, entry);
    flight[port].push_back(entry);
    last_port = port;
    pointer_known = 1'b1;
  endfunction

  // A lookup needs its copy up to the edge that loads its corrected result, 18 edges
  // after its issue, and sts_drained, a flop like sts_active, shows that one edge later.
  function automatic void open_drain_window(int flip_edge);
    int last_issue = NONE;
    for (int port = 0; port < 8; port++) begin
      foreach (flight[port][i]) begin
        if (flight[port][i].issued > last_issue)
          last_issue = flight[port][i].issued;
      end
    end
    drained_low_from = flip_edge + 1;
    drained_low_until = last_issue + 18;
    drained_high_from = (last_issue + 19 > flip_edge + 1) ? last_issue + 19 : flip_edge + 1;
  endfunction

  function automatic void perform_update(update_t entry, int edge_index);
    if (entry.flip) begin
      if (int'(entry.copy) == active_copy)
        fail("bench: flip to the copy that is already active");
      active_copy = int'(entry.copy);
      active_change_edge = edge_index + 1;
      open_drain_window(edge_index);
    end else begin
      image.write(int'(entry.memory), int'(entry.copy), int'(entry.address), entry.data);
    end
  endfunction

  function automatic void predict_issue(int edge_index);
    int eligible = 0;
    int chosen = -1;

    if (phase_known && (edge_index % 8) == write_phase) begin
      if (buffer_valid && buffer_accepted <= edge_index - 1) begin
        perform_update(buffer_entry, edge_index);
        buffer_valid = 1'b0;
        upd_ready_due = edge_index + 1;
      end
      return;
    end

    for (int port = 0; port < 8; port++) begin
      if (pending[port].size() > 0 && pending[port][0].accepted <= edge_index - 2)
        eligible++;
    end
    if (eligible == 0)
      return;

    if (!phase_known || !pointer_known) begin
      if (eligible > 1)
        fail("bench: lookups contend while the slot phase or arbiter state is unknown");
      for (int port = 0; port < 8; port++) begin
        if (chosen < 0 && pending[port].size() > 0 && pending[port][0].accepted <= edge_index - 2)
          chosen = port;
      end
    end else begin
      for (int offset = 1; offset <= 8; offset++) begin
        int port = (last_port + offset) % 8;
        if (chosen < 0 && pending[port].size() > 0 && pending[port][0].accepted <= edge_index - 2)
          chosen = port;
      end
    end
    issue_lookup(chosen, edge_index);
  endfunction

  // transfers of the edge just passed

  function automatic void commit_transfers(int edge_index);
    for (int port = 0; port < 8; port++) begin
      if (accept_planned[port]) begin
        if (state == BIST && edge_index > bist_edge + 2)
          fail($sformatf("port %0d: request accepted during BIST", port));
        pending[port].push_back(planned[port]);
        accept_planned[port] = 1'b0;
      end
    end

    if (update_planned) begin
      update_planned = 1'b0;
      update_accepted_edge = edge_index;
      updates_accepted++;
      if (!planned_update.flip)
        writes_accepted++;
      if (edge_index >= window_start && edge_index < window_end && !planned_update.flip)
        window_writes++;
      if (buffer_valid)
        fail("update accepted while the update buffer is full");
      if (!phase_known && !planned_update.flip) begin
        if (int'(planned_update.copy) == active_copy)
          fail("bench: write to the active copy before the slot phase is known");
        perform_update(planned_update, edge_index);
      end else begin
        buffer_valid = 1'b1;
        buffer_entry = planned_update;
        buffer_accepted = edge_index;
        buffer_issue = NONE;
        if (phase_known)
          buffer_issue = edge_index + 1 + ((write_phase - (edge_index + 1)) % 8 + 8) % 8;
      end
    end

    if (sts_clear) begin
      expect_single = 0;
      expect_double = 0;
      finished_single = 0;
      finished_double = 0;
      finished_queue.delete();
      for (int port = 0; port < 8; port++) begin
        foreach (flight[port][i]) begin
          flight[port][i].single_errors = '0;
          flight[port][i].double_errors = '0;
        end
      end
      record_valid = 1'b0;
      seen_valid = 1'b0;
    end

    if (bist_start) begin
      state = BIST;
      bist_edge = edge_index;
    end
  endfunction

  // checks of the outputs after each edge

  function automatic void check_results(int edge_index);
    for (int port = 0; port < 8; port++) begin
      if (flight[port].size() > 0 && flight[port][0].due < edge_index) begin
        fail($sformatf("port %0d: result of request %h accepted at edge %0d missing at edge %0d",
                       port, flight[port][0].request, flight[port][0].accepted, flight[port][0].due));
        void'(flight[port].pop_front());
      end
      if (!rsp_valid[port])
        continue;

      results_seen++;
      if (edge_index >= window_start && edge_index < window_end)
        window_results++;
      if (flight[port].size() == 0 || flight[port][0].due != edge_index) begin
        if (flight[port].size() == 0)
          fail($sformatf("port %0d: result %h with no request outstanding", port, rsp_data[port]));
        else
          fail($sformatf("port %0d: result at latency %0d, expected %0d (request %h accepted at edge %0d)",
                         port, edge_index - flight[port][0].accepted,
                         flight[port][0].due - flight[port][0].accepted,
                         flight[port][0].request, flight[port][0].accepted));
        if (flight[port].size() > 0 && flight[port][0].due > edge_index)
          continue;
        if (flight[port].size() > 0)
          void'(flight[port].pop_front());
        continue;
      end

      begin
        flight_t   entry = flight[port].pop_front();
        finished_t finished;
        int        latency = edge_index - entry.accepted;
        if (((rsp_data[port] ^ entry.expected) & entry.mask) != '0)
          fail($sformatf("port %0d: request %h gave %h, expected %h (mask %h)",
                         port, entry.request, rsp_data[port], entry.expected, entry.mask));
        if (entry.timed) begin
          timed_count++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        finished.finished = edge_index;
        finished.single_errors = entry.single_errors;
        finished.double_errors = entry.double_errors;
        finished_queue.push_back(finished);
      end
    end
  endfunction

  function automatic void check_error_outputs(int edge_index);
    logic [12:0] fields = {sts_err_double, sts_err_mem, sts_err_copy, sts_err_addr};

    while (finished_queue.size() > 0 && finished_queue[0].finished <= edge_index - 2) begin
      finished_single = saturate(finished_single + int'(finished_queue[0].single_errors));
      finished_double = saturate(finished_double + int'(finished_queue[0].double_errors));
      void'(finished_queue.pop_front());
    end
    if (int'(sts_cnt_single) > expect_single || int'(sts_cnt_single) < finished_single)
      fail($sformatf("sts_cnt_single %0d outside %0d..%0d", sts_cnt_single, finished_single, expect_single));
    if (int'(sts_cnt_double) > expect_double || int'(sts_cnt_double) < finished_double)
      fail($sformatf("sts_cnt_double %0d outside %0d..%0d", sts_cnt_double, finished_double, expect_double));

    if (sts_err_valid && !record_valid)
      fail("sts_err_valid with no error read");
    if (seen_valid && !sts_err_valid)
      fail("sts_err_valid fell without sts_clear");
    if (seen_valid && sts_err_valid && fields != seen_record)
      fail($sformatf("first-error record changed from %h to %h", seen_record, fields));
    if (sts_err_valid && !seen_valid) begin
      seen_valid = 1'b1;
      seen_record = fields;
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (sts_err_valid || sts_err_double || sts_err_mem != 0 || sts_err_copy || sts_err_addr != 0)
      fail("first-error record not cleared by reset");
    if (sts_cnt_single != 0 || sts_cnt_double != 0)
      fail("error counters not cleared by reset");
    if (sts_active)
      fail("copy 1 active after reset");
    if (bist_done)
      fail("bist_done high after reset");
  endfunction

  function automatic void check_outputs(int edge_index);
    bit any_ready = 1'b0;
    for (int port = 0; port < 8; port++)
      any_ready |= req_ready[port];

    case (state)
      RESET: begin
        if (rst_n) begin
          state = CLEAR;
        end else if (edge_index >= 2) begin
          if (any_ready || sts_ready)
            fail("ready high in reset");
          for (int port = 0; port < 8; port++) begin
            if (rsp_valid[port])
              fail($sformatf("port %0d: result valid in reset", port));
          end
          check_quiet_outputs();
        end
      end

      CLEAR: begin
        if (edge_index < release_edge + CLEAR_CYCLES && (any_ready || sts_ready))
          fail($sformatf("ready %0d cycles after reset, before the table clear can end",
                         edge_index - release_edge));
        check_quiet_outputs();
        if (sts_ready || any_ready) begin
          state = RUN;
          run_start = edge_index;
          drained_low_from = NONE;
          drained_low_until = NONE;
          drained_high_from = edge_index;
        end else if (edge_index > release_edge + CLEAR_CYCLES + 24) begin
          fail("sts_ready did not rise after the table clear");
          release_edge = edge_index;
        end
      end

      RUN: begin
        if (edge_index >= run_start + 2) begin
          if (!sts_ready)
            fail("sts_ready low in operation");
          for (int port = 0; port < 8; port++) begin
            if (!req_ready[port] && occupancy_before[port] <= 1 && occupancy(port) <= 1)
              fail($sformatf("port %0d: not ready with %0d requests held", port, occupancy(port)));
          end
          if (bist_done != bist_ran)
            fail($sformatf("bist_done %0d, expected %0d", bist_done, bist_ran));
          if (bist_done && bist_fail != bist_failed)
            fail($sformatf("bist_fail %0d after BIST, expected %0d", bist_fail, bist_failed));
        end
        if (edge_index >= drained_low_from && edge_index <= drained_low_until && sts_drained)
          fail("sts_drained high while a lookup of the old copy is in flight");
        if (edge_index >= drained_high_from && !sts_drained)
          fail("sts_drained low with no lookup of the old copy in flight");
      end

      BIST: begin
        if (edge_index >= bist_edge + 3 && edge_index <= bist_edge + MARCH_CYCLES && any_ready)
          fail("ready high in BIST");
        if (edge_index >= bist_edge + 400 && edge_index <= bist_edge + MARCH_CYCLES && sts_ready)
          fail("sts_ready high in BIST");
        if (edge_index >= bist_edge + 3 && edge_index <= bist_edge + MARCH_CYCLES && bist_done)
          fail("bist_done high before the march can have ended");
        // bist_done shows the last run until this one starts, and this one once it ends
        if (bist_done && edge_index <= bist_edge + MARCH_CYCLES && bist_fail != bist_failed)
          fail($sformatf("bist_fail %0d after BIST, expected %0d", bist_fail, bist_failed));
        if (bist_done && edge_index > bist_edge + MARCH_CYCLES && bist_fail != (fault_macro >= 0))
          fail($sformatf("bist_fail %0d after BIST, expected %0d", bist_fail, fault_macro >= 0));
        if (bist_fail && !fail_shown) begin
          fail_edge = edge_index;
          if (fault_macro < 0)
            fail("bist_fail rises with good memories");
        end
        if (edge_index > bist_edge + MARCH_CYCLES && (sts_ready || any_ready)) begin
          leave_bist(edge_index);
        end else if (edge_index > bist_edge + MARCH_CYCLES + 4000) begin
          fail("BIST did not end");
          bist_edge = edge_index;
        end
      end
    endcase

    if (state == RUN || state == BIST) begin
      if (active_change_edge != NONE && edge_index >= active_change_edge) begin
        active_shown = active_copy;
        active_change_edge = NONE;
      end
      if (!phase_known && buffer_valid && buffer_entry.flip && int'(sts_active) == int'(buffer_entry.copy))
        learn_phase(edge_index);
      if (int'(sts_active) != active_shown)
        fail($sformatf("sts_active %0d, expected %0d", sts_active, active_shown));
    end
    if (state == RUN || state == BIST)
      check_error_outputs(edge_index);
    fail_shown = bist_fail;

    if (phase_known && state == RUN) begin
      if (buffer_valid && edge_index >= buffer_accepted && edge_index < buffer_issue && upd_ready)
        fail($sformatf("upd_ready high while the update buffer holds an entry (taken at edge %0d, issue at %0d)",
                       buffer_accepted, buffer_issue));
      if (edge_index == upd_ready_due && !upd_ready && update_accepted_edge != edge_index)
        fail("upd_ready low after the update entry issued");
    end

    check_results(edge_index);
  endfunction

  function automatic void learn_phase(int edge_index);
    int flip_edge = edge_index - 1;
    if (flip_edge < buffer_accepted + 1 || flip_edge > buffer_accepted + 8)
      fail($sformatf("flip took effect %0d cycles after its accept", flip_edge - buffer_accepted));
    phase_known = 1'b1;
    write_phase = flip_edge % 8;
    buffer_valid = 1'b0;
    upd_ready_due = flip_edge + 1;
    active_copy = int'(buffer_entry.copy);
    active_shown = active_copy;
    open_drain_window(flip_edge);
  endfunction

  function automatic void leave_bist(int edge_index);
    for (int port = 0; port < 8; port++) begin
      if (pending[port].size() > 0 || flight[port].size() > 0)
        fail($sformatf("port %0d: request accepted before BIST left unanswered", port));
      pending[port].delete();
      flight[port].delete();
    end
    state = RUN;
    run_start = edge_index;
    bist_ran = 1'b1;
    bist_end_edge = edge_index;
    bist_failed = fault_macro >= 0;
    image.clear();
    pointer_known = 1'b0;
    drained_low_from = NONE;
    drained_low_until = NONE;
    drained_high_from = edge_index;
  endfunction

  // drive for the next edge

  function automatic void drive();
    for (int port = 0; port < 8; port++) begin
      if (send_queue[port].size() == 0 && stream[port] && address_pool.size() > 0)
        send(port, pool_address());
      if (send_queue[port].size() > 0 && $urandom_range(99) >= idle_percent) begin
        req_valid[port] = 1'b1;
        req_data[port] = send_queue[port][0].data;
        if (req_ready[port] && rst_n) begin
          planned[port].data = send_queue[port][0].data;
          planned[port].accepted = edge_count + 1;
          planned[port].timed = send_queue[port][0].timed;
          accept_planned[port] = 1'b1;
          void'(send_queue[port].pop_front());
        end
      end else begin
        req_valid[port] = 1'b0;
        req_data[port] = {$urandom, $urandom};
      end
    end

    if (update_queue.size() > 0) begin
      upd_valid = 1'b1;
      upd_flip = update_queue[0].flip;
      upd_mem = update_queue[0].memory;
      upd_copy = update_queue[0].copy;
      upd_addr = update_queue[0].address;
      upd_data = update_queue[0].data;
      if (upd_ready && rst_n) begin
        planned_update = update_queue.pop_front();
        update_planned = 1'b1;
      end
    end else begin
      upd_valid = 1'b0;
      upd_flip = 1'($urandom);
      upd_mem = 3'($urandom);
      upd_copy = 1'($urandom);
      upd_addr = 8'($urandom);
      upd_data = {$urandom, $urandom};
    end

    sts_clear = clear_request;
    clear_request = 1'b0;
    bist_start = bist_request;
    bist_request = 1'b0;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      predict_issue(edge_count);
      commit_transfers(edge_count);
      check_outputs(edge_count);
      for (int port = 0; port < 8; port++)
        occupancy_before[port] = occupancy(port);
      drive();
    end
  end

  // sequencing

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void flush();
    for (int port = 0; port < 8; port++) begin
      pending[port].delete();
      flight[port].delete();
      send_queue[port].delete();
      stream[port] = 1'b0;
      accept_planned[port] = 1'b0;
    end
    update_queue.delete();
    update_planned = 1'b0;
    buffer_valid = 1'b0;
    upd_ready_due = NONE;
    phase_known = 1'b0;
    pointer_known = 1'b0;
    active_copy = 0;
    active_shown = 0;
    active_change_edge = NONE;
    image.clear();
    expect_single = 0;
    expect_double = 0;
    finished_single = 0;
    finished_double = 0;
    finished_queue.delete();
    record_valid = 1'b0;
    seen_valid = 1'b0;
    bist_ran = 1'b0;
    bist_failed = 1'b0;
    state = RESET;
  endfunction

  task automatic pulse_reset();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    flush();
    #80;
    rst_n = 1'b1;
    release_edge = edge_count + 1;
  endtask

  task automatic wait_run();
    int limit = 2000;
    while (state != RUN && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (state != RUN)
      fail("partition did not become ready");
  endtask

  function automatic bit lookups_idle();
    for (int port = 0; port < 8; port++) begin
      if (send_queue[port].size() > 0 || pending[port].size() > 0 || flight[port].size() > 0 ||
          accept_planned[port] || stream[port])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_lookups();
    int limit = 20000;
    while (!lookups_idle() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      fail("lookups did not complete");
    cycles(4);
  endtask

  task automatic wait_updates();
    int limit = 20000;
    while ((update_queue.size() > 0 || update_planned || buffer_valid) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      fail("update entries were not taken");
  endtask

  task automatic stop_streams();
    for (int port = 0; port < 8; port++)
      stream[port] = 1'b0;
  endtask

  task automatic start_streams();
    for (int port = 0; port < 8; port++)
      stream[port] = 1'b1;
  endtask

  // one lookup alone, which lets the bench learn the arbiter state
  task automatic lone_lookup(int port, logic [31:0] address);
    send(port, address);
    wait_lookups();
  endtask

  function automatic void write_word(int memory, int copy, int address, logic [63:0] data);
    update_t entry;
    entry.flip = 1'b0;
    entry.memory = 3'(memory);
    entry.copy = 1'(copy);
    entry.address = 8'(address);
    if (memory >= 1 && memory <= 4)
      entry.address[7] = 1'($urandom);
    entry.data = data;
    update_queue.push_back(entry);
  endfunction

  function automatic int table_size(int memory);
    return (memory >= 1 && memory <= 4) ? 128 : 256;
  endfunction

  function automatic int write_tables(lpm_domain_model tables, int copy);
    int written = 0;
    for (int memory = 0; memory < 6; memory++) begin
      for (int address = 0; address < table_size(memory); address++) begin
        logic [63:0] data = tables.table_word(memory, address);
        if (data != image.word[memory][copy][address]) begin
          write_word(memory, copy, address, data);
          written++;
        end
      end
    end
    return written;
  endfunction

  task automatic flip_to(int copy);
    update_t entry;
    int      limit = 400;
    wait_updates();
    entry.flip = 1'b1;
    entry.memory = 3'($urandom);
    entry.address = 8'($urandom);
    entry.data = {$urandom, $urandom};
    entry.copy = 1'(copy);
    update_queue.push_back(entry);
    while (limit > 0 && !(int'(sts_active) == copy && sts_drained && !buffer_valid && update_queue.size() == 0)) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      fail("flip did not complete");
  endtask

  // the engine's part of a command: shadow copy, flip, replay
  task automatic rebuild(lpm_domain_model tables, bit replay = 1'b1);
    int shadow;
    wait_updates();
    shadow = 1 - active_copy;
    void'(write_tables(tables, shadow));
    flip_to(shadow);
    if (replay) begin
      void'(write_tables(tables, 1 - shadow));
      wait_updates();
    end
  endtask

  task automatic clear_errors();
    @(posedge clk);
    clear_request = 1'b1;
    cycles(2);
  endtask

  task automatic check_error_record(string step);
    wait_lookups();
    if (int'(sts_cnt_single) != expect_single || int'(sts_cnt_double) != expect_double)
      fail($sformatf("%s: counters %0d and %0d, expected %0d and %0d", step, sts_cnt_single,
                     sts_cnt_double, expect_single, expect_double));
    if (sts_err_valid != record_valid)
      fail($sformatf("%s: sts_err_valid %0d, expected %0d", step, sts_err_valid, record_valid));
    if (record_valid &&
        (sts_err_mem != record.memory || sts_err_copy != record.copy ||
         sts_err_addr != record.address || sts_err_double != record.uncorrectable))
      fail($sformatf("%s: first error memory %0d copy %0d address %0d double %0d, expected %0d %0d %0d %0d",
                     step, sts_err_mem, sts_err_copy, sts_err_addr, sts_err_double,
                     record.memory, record.copy, record.address, record.uncorrectable));
  endtask

  // every lookup of the pool on both copies agrees with the model's own walk
  task automatic check_image(lpm_domain_model tables);
    foreach (address_pool[i]) begin
      for (int copy = 0; copy < 2; copy++) begin
        logic [63:0] request = make_request(address_pool[i], copy);
        logic [50:0] expected;
        logic [50:0] mask;
        int          port = $urandom_range(7);
        image.lookup(request, port, copy, expected, mask);
        if (expected != tables.expect_result(request, port) || image.errors.size() != 0)
          fail($sformatf("bench: copy %0d gives %h for %h, model %h", copy, expected, request,
                         tables.expect_result(request, port)));
      end
    end
  endtask

  // route sets and addresses

  function automatic logic [25:0] random_entry();
    return 26'($urandom);
  endfunction

  function automatic void add_route(lpm_domain_model tables, logic [31:0] address, int length);
    int code = tables.load(address & ~host_mask(length), length, random_entry());
    if (code != 0 && code != 1)
      fail($sformatf("bench: route %h/%0d refused with code %0d", address, length, code));
  endfunction

  function automatic void fill_pool(lpm_domain_model tables);
    address_pool.delete();
    foreach (tables.routes[slot]) begin
      logic [31:0] prefix = {8'd10, tables.routes[slot].prefix};
      logic [31:0] hosts = host_mask(int'(tables.routes[slot].length));
      address_pool.push_back(prefix);
      address_pool.push_back(prefix | hosts);
      address_pool.push_back(prefix | (hosts & $urandom));
    end
    address_pool.push_back(32'h0a00_0000);
    address_pool.push_back(32'h0aff_ffff);
    address_pool.push_back(32'h0000_0000);
    address_pool.push_back(32'hffff_ffff);
    address_pool.push_back(32'h09ff_ffff);
    address_pool.push_back(32'h0b00_0000);
    address_pool.push_back(32'h8a64_c896);
    address_pool.push_back(32'h1a64_c896);
    address_pool.push_back(32'h0e64_c896);
    address_pool.push_back(32'h4a01_0101);
    for (int i = 0; i < 8; i++)
      address_pool.push_back({8'd10, 24'($urandom)});
  endfunction

  // every length from /8 to /32 on one path, node boundaries on another,
  // /16 leaves, a short route copied into level-1 nodes, all four prefixes of
  // length 2 in one node of each level with none of length 3 beside them, and
  // random routes
  function automatic void directed_routes(lpm_domain_model tables);
    for (int length = 8; length <= 32; length++)
      add_route(tables, 32'h0a64_c896, length);
    for (int length = 12; length <= 32; length += 4)
      add_route(tables, 32'h0a25_5bc9, length);
    add_route(tables, 32'h0a01_0000, 16);
    add_route(tables, 32'h0a02_0000, 16);
    add_route(tables, 32'h0ac8_0000, 13);
    add_route(tables, 32'h0acb_1234, 30);
    add_route(tables, 32'h0acc_8000, 17);
    for (int i = 0; i < 12; i++)
      add_route(tables, {16'h0a64, 16'($urandom)}, $urandom_range(17, 32));
    for (int quarter = 0; quarter < 4; quarter++) begin
      add_route(tables, {16'h0a4d, 2'(quarter), 14'd0}, 18);
      add_route(tables, {16'h0a4d, 4'ha, 2'(quarter), 10'd0}, 22);
      add_route(tables, {16'h0a4d, 8'ha8, 2'(quarter), 6'd0}, 26);
      add_route(tables, {16'h0a4d, 12'ha88, 2'(quarter), 2'd0}, 30);
    end
    for (int i = 0; i < 20; i++)
      add_route(tables, {8'd10, 24'($urandom)}, $urandom_range(8, 32));
    tables.set_default(random_entry());
  endfunction

  // the full domain: /8 plus 127 /32 routes in their own /16, which uses
  // 127 nodes on every level and all 256 results
  function automatic void full_routes(lpm_domain_model tables);
    add_route(tables, 32'h0a00_0000, 8);
    for (int entry = 0; entry < 127; entry++)
      add_route(tables, {8'd10, 8'(entry * 2 + 1), 16'($urandom)}, 32);
    tables.set_default(random_entry());
  endfunction

  function automatic void moderate_routes(lpm_domain_model tables, bit with_default_route = 1'b1);
    if (with_default_route)
      add_route(tables, 32'h0a00_0000, 8);
    add_route(tables, 32'h0a40_0000, 10);
    add_route(tables, 32'h0a05_0000, 16);
    for (int i = 0; i < 6; i++)
      add_route(tables, {16'h0a30 + 16'(i), 16'($urandom)}, 32);
    for (int i = 0; i < 16; i++)
      add_route(tables, {16'h0a30 + 16'($urandom_range(5)), 16'($urandom)}, $urandom_range(17, 31));
    for (int i = 0; i < 8; i++)
      add_route(tables, {8'd10, 24'($urandom)}, $urandom_range(9, 28));
    tables.set_default(random_entry());
  endfunction

  function automatic logic [31:0] address_using(lpm_domain_model tables, int memory, bit nonzero);
    for (int attempt = 0; attempt < 4000; attempt++) begin
      logic [31:0] address = address_pool[$urandom_range(address_pool.size() - 1)];
      int          root_entry;
      int          node_index [4];
      int          result_index;
      tables.walk(address, root_entry, node_index, result_index);
      if (memory == 0 && root_entry > 0)
        return address;
      if (memory >= 1 && memory <= 4 && node_index[memory - 1] >= (nonzero ? 1 : 0))
        return address;
      if (memory == 5 && result_index > 0)
        return address;
    end
    fail($sformatf("bench: no pool address uses memory %0d", memory));
    return 32'h0a00_0000;
  endfunction

  function automatic logic [31:0] deep_address(lpm_domain_model tables);
    foreach (address_pool[i]) begin
      int root_entry;
      int node_index [4];
      int result_index;
      tables.walk(address_pool[i], root_entry, node_index, result_index);
      if (node_index[3] > 0 && result_index > 0)
        return address_pool[i];
    end
    fail("bench: no pool address walks to level 4");
    return 32'h0a00_0000;
  endfunction

  function automatic logic [31:0] other_result(lpm_domain_model tables, logic [31:0] address);
    int result_index = word_of(tables, address, 5);
    foreach (address_pool[i]) begin
      if (address_pool[i][31:24] == 8'd10 && word_of(tables, address_pool[i], 5) != result_index)
        return address_pool[i];
    end
    fail("bench: every pool address walks to one result");
    return address;
  endfunction

  function automatic int word_of(lpm_domain_model tables, logic [31:0] address, int memory);
    int root_entry;
    int node_index [4];
    int result_index;
    tables.walk(address, root_entry, node_index, result_index);
    if (memory == 0)
      return root_entry;
    if (memory == 5)
      return result_index;
    return node_index[memory - 1];
  endfunction

  function automatic int code_length(int memory);
    return (memory == 0) ? 16 : (memory == 5) ? 32 : 64;
  endfunction

  function automatic void corrupt(int memory, int copy, int address, int flips);
    logic [63:0] data = model.table_word(memory, address);
    int          first = $urandom_range(code_length(memory) - 1);
    int          second = (first + 1 + $urandom_range(code_length(memory) - 2)) % code_length(memory);
    data[first] = ~data[first];
    if (flips == 2)
      data[second] = ~data[second];
    write_word(memory, copy, address, data);
  endfunction

  function automatic void repair(lpm_domain_model tables, int memory, int copy, int address);
    write_word(memory, copy, address, tables.table_word(memory, address));
  endfunction

  task automatic send_spread(logic [31:0] address, int count);
    for (int i = 0; i < count; i++)
      send($urandom_range(7), address);
  endtask

  // runs

  task automatic run_directed();
    lone_lookup(3, 32'h0a64_c896);
    directed_routes(model);
    fill_pool(model);
    rebuild(model);
    check_image(model);

    idle_percent = 30;
    foreach (address_pool[i]) begin
      send($urandom_range(7), address_pool[i], 0);
      send($urandom_range(7), address_pool[i], 1);
    end
    for (int port = 0; port < 8; port++) begin
      send(port, 32'h0a64_c896, 1);
      send(port, 32'h0a25_5bc9, 1);
    end
    wait_lookups();

    idle_percent = 0;
    model.set_default(random_entry());
    start_streams();
    rebuild(model);
    stop_streams();
    check_error_record("directed");
  endtask

  // new results everywhere, so that each result shows the copy it came from
  function automatic void renew_results(lpm_domain_model tables);
    foreach (tables.routes[slot])
      tables.routes[slot].result = random_entry();
    tables.set_default(random_entry());
  endfunction

  task automatic run_flip();
    lone_lookup(0, 32'h0a00_0001);
    moderate_routes(model);
    fill_pool(model);
    rebuild(model);
    start_streams();
    cycles(40);

    void'(model.add(32'h0a10_0000, 12, random_entry()));
    void'(model.add(32'h0a01_0100, 24, random_entry()));
    void'(model.add(32'h0a01_0180, 25, random_entry()));
    renew_results(model);
    fill_pool(model);
    rebuild(model);
    check_image(model);
    cycles(30);

    void'(model.remove(32'h0a10_0000, 12));
    void'(model.remove({8'd10, model.routes[3].prefix}, int'(model.routes[3].length)));
    renew_results(model);
    rebuild(model);
    check_image(model);
    cycles(30);

    void'(model.load(32'h0a01_0200, 23, random_entry()));
    renew_results(model);
    rebuild(model);
    check_image(model);
    cycles(30);

    stop_streams();
    wait_lookups();
    check_error_record("flip");
  endtask

  task automatic error_pair(int memory, logic [31:0] address);
    int copy = active_copy;
    int word = word_of(model, address, memory);

    clear_errors();
    corrupt(memory, copy, word, 1);
    wait_updates();
    send_spread(address, 5);
    send_spread(pool_address(), 5);
    check_error_record($sformatf("single error in memory %0d", memory));

    clear_errors();
    corrupt(memory, copy, word, 2);
    wait_updates();
    send_spread(address, 5);
    check_error_record($sformatf("double error in memory %0d", memory));
    repair(model, memory, copy, word);
    wait_updates();
  endtask

  task automatic run_ecc();
    logic [31:0] address;
    logic [31:0] saved_pool [$];
    logic [31:0] empty_address;
    int          entry;

    lone_lookup(5, 32'h0a00_0000);
    moderate_routes(model, 1'b0);
    fill_pool(model);
    rebuild(model);
    idle_percent = 0;

    for (int memory = 0; memory < 6; memory++) begin
      if (memory == 3)
        rebuild(model);
      error_pair(memory, address_using(model, memory, 1'b1));
    end

    // a write to the active copy under traffic lands exactly between the
    // lookups issued before its write slot and those issued after it
    address = deep_address(model);
    saved_pool = address_pool;
    address_pool = '{address};
    clear_errors();
    start_streams();
    for (int memory = 0; memory < 6; memory++) begin
      entry = word_of(model, address, memory);
      corrupt(memory, active_copy, entry, 2);
      wait_updates();
      cycles(11);
      repair(model, memory, active_copy, entry);
      wait_updates();
      cycles(5);
    end
    stop_streams();
    address_pool = saved_pool;
    check_error_record("writes under traffic");

    // entry 0 and the default register
    empty_address = 32'h0a9f_0000;
    for (int attempt = 0; attempt < 1000 && model.longest_match(empty_address) >= 0; attempt++)
      empty_address = {8'd10, 24'($urandom)};
    if (model.longest_match(empty_address) >= 0)
      fail("bench: no address outside every route");
    clear_errors();
    corrupt(5, active_copy, 0, 1);
    wait_updates();
    send_spread(empty_address, 6);
    send_spread(32'h0b64_c896, 3);
    check_error_record("single error in result entry 0");
    clear_errors();
    corrupt(5, active_copy, 0, 2);
    wait_updates();
    send_spread(empty_address, 6);
    send_spread(32'h8a00_0001, 3);
    send_spread(address_using(model, 5, 1'b1), 3);
    check_error_record("double error in result entry 0");
    repair(model, 5, active_copy, 0);
    wait_updates();

    // two errors in one walk: both counted, the earlier memory recorded
    address = address_using(model, 4, 1'b0);
    clear_errors();
    corrupt(3, active_copy, word_of(model, address, 3), 1);
    corrupt(0, active_copy, word_of(model, address, 0), 1);
    wait_updates();
    send_spread(address, 4);
    check_error_record("root and level 3 single errors");
    corrupt(1, active_copy, word_of(model, address, 1), 2);
    wait_updates();
    send_spread(address, 4);
    check_error_record("level 1 double error before level 3");
    repair(model, 0, active_copy, word_of(model, address, 0));
    repair(model, 1, active_copy, word_of(model, address, 1));
    repair(model, 3, active_copy, word_of(model, address, 3));

    // the shadow copy is never read by a lookup
    corrupt(0, 1 - active_copy, word_of(model, address, 0), 2);
    wait_updates();
    clear_errors();
    send_spread(address, 4);
    check_error_record("double error in the shadow copy");
    repair(model, 0, 1 - active_copy, word_of(model, address, 0));

    // both counters up to 255 and held there
    entry = word_of(model, address, 0);
    corrupt(0, active_copy, entry, 1);
    wait_updates();
    for (int port = 0; port < 8; port++)
      for (int i = 0; i < 34; i++)
        send(port, address);
    check_error_record("single errors to saturation");
    corrupt(0, active_copy, entry, 2);
    wait_updates();
    for (int port = 0; port < 8; port++)
      for (int i = 0; i < 34; i++)
        send(port, address);
    check_error_record("double errors to saturation");
    if (sts_cnt_single != 8'd255 || sts_cnt_double != 8'd255)
      fail($sformatf("error counters at %0d and %0d, not 255", sts_cnt_single, sts_cnt_double));
    clear_errors();
    check_error_record("after sts_clear");
    repair(model, 0, active_copy, entry);

    // a level-1 read that the walk does not use is neither corrected nor counted
    for (int index = 0; index < 128; index++)
      corrupt(1, active_copy, index, 2);
    wait_updates();
    clear_errors();
    foreach (address_pool[i]) begin
      if (word_of(model, address_pool[i], 1) < 0 && address_pool[i][31:24] == 8'd10)
        send($urandom_range(7), address_pool[i]);
    end
    check_error_record("unused level-1 reads");
    send_spread(address, 3);
    check_error_record("used level-1 reads");
  endtask

  task automatic run_bist();
    logic [31:0] address;

    lone_lookup(1, 32'h0a00_0000);
    moderate_routes(model);
    fill_pool(model);
    rebuild(model);
    address = address_using(model, 2, 1'b0);
    corrupt(2, active_copy, word_of(model, address, 2), 1);
    wait_updates();
    send(2, address);
    check_error_record("error before BIST");

    start_streams();
    cycles(60);
    @(posedge clk);
    bist_request = 1'b1;
    cycles(3);
    stop_streams();
    for (int port = 0; port < 8; port++)
      send_queue[port].delete();
    send(6, pool_address());
    while (state == BIST)
      @(posedge clk);
    wait_lookups();

    send(4, pool_address());
    wait_lookups();
    start_streams();
    cycles(80);
    stop_streams();
    wait_lookups();
    check_error_record("after BIST");

    model = new();
    moderate_routes(model);
    fill_pool(model);
    rebuild(model);
    start_streams();
    cycles(120);
    stop_streams();
    wait_lookups();

    // a second run, idle but for one write that the drain must take along
    write_word(0, 1 - active_copy, 7, encode16(11'h5a5));
    @(posedge clk);
    bist_request = 1'b1;
    cycles(3);
    while (state == BIST)
      @(posedge clk);
    wait_updates();
    lone_lookup(0, pool_address());

    // a third with one lookup alone in the pipeline, after one of another result:
    // a march that starts before its last read returns the other's result
    rebuild(model);
    address = deep_address(model);
    lone_lookup(3, other_result(model, address));
    send(5, address, 0);
    @(posedge clk);
    bist_request = 1'b1;
    cycles(3);
    while (state == BIST)
      @(posedge clk);
    lone_lookup(0, pool_address());
  endtask

  // BIST with a fault in one macro

  localparam string MACROS [6] = '{"u_root.g_narrow.u_macro", "u_level1.g_wide.u_macro", "u_level2.g_wide.u_macro",
                                   "u_level3.g_wide.u_macro", "u_level4.g_wide.u_macro", "u_result.g_wide.u_macro"};

  // The macros are marched in the order of their memory numbers, MACRO_CYCLES each, and a failed
  // compare raises bist_fail at once. The last compare lands CLEAR_CYCLES + 1 cycles before
  // bist_done rises.
  function automatic int failing_macro();
    int before_end = bist_end_edge - (CLEAR_CYCLES + 1) - fail_edge;
    if (before_end < 0 || before_end >= 6 * MACRO_CYCLES)
      return -1;
    return 5 - before_end / MACRO_CYCLES;
  endfunction

  task automatic bist_with_fault(int macro, string fault);
    fault_macro = macro;
    @(posedge clk);
    bist_request = 1'b1;
    cycles(3);
    while (state == BIST)
      @(posedge clk);
    if (fault_takers != macro_faults.size())
      fail($sformatf("%0d of %0d faults taken by a macro (%s)", fault_takers, macro_faults.size(), fault));
    if (macro >= 0) begin
      if (fail_edge < bist_edge)
        fail($sformatf("bist_fail does not rise with %s", fault));
      else if (failing_macro() != macro)
        fail($sformatf("bist_fail rises %0d cycles before bist_done, in the march of macro %0d, with %s",
                       bist_end_edge - fail_edge, failing_macro(), fault));
    end
    clear_macro_faults();
    cycles(4);
  endtask

  task automatic run_bist_fault();
    longint writes;
    int     clears = 5;

    stick_data_bit(MACROS[3], 128, 17, 1'b1);
    bist_with_fault(3, "level-3 bit 17 of word 128 stuck at 1");
    alias_address_bit(MACROS[0], 7, 1'b0);
    bist_with_fault(0, "root address bit 7 stuck at 0");
    stick_data_bit(MACROS[5], -1, 40, 1'b0);
    bist_with_fault(5, "result bit 40 stuck at 0");
    bist_with_fault(-1, "no fault");

    // the reset and each of the four runs clear every word, and BIST writes are not counted
    foreach (MACROS[i]) begin
      writes = writes_of(MACROS[i]);
      if (writes != clears * CLEAR_CYCLES)
        fail($sformatf("%s: %0d functional writes counted, not %0d", MACROS[i], writes, clears * CLEAR_CYCLES));
    end

    lone_lookup(1, 32'h0a00_0000);
    moderate_routes(model);
    fill_pool(model);
    rebuild(model);
    start_streams();
    cycles(100);
    stop_streams();
  endtask

  task automatic run_reset();
    lpm_domain_model next;
    logic [31:0]     address;

    lone_lookup(7, 32'h0a00_0000);
    moderate_routes(model);
    fill_pool(model);
    rebuild(model);
    address = address_using(model, 1, 1'b0);
    corrupt(1, active_copy, word_of(model, address, 1), 1);
    wait_updates();
    send(0, address);
    check_error_record("error before reset");

    next = new();
    moderate_routes(next);
    void'(write_tables(next, 1 - active_copy));
    start_streams();
    cycles(45);
    pulse_reset();
    send(0, pool_address());
    wait_run();
    wait_lookups();
    check_error_record("after reset");

    model = next;
    fill_pool(model);
    rebuild(model);
    start_streams();
    cycles(150);
    stop_streams();
    wait_lookups();
  endtask

  task automatic run_workload();
    int window = 64 * 8;

    lone_lookup(2, 32'h0a00_0000);
    full_routes(model);
    fill_pool(model);
    rebuild(model, 1'b0);
    if (model.results_used != 256 || model.nodes_used[3] != 127)
      fail("bench: the full route set does not fill the tables");

    // uncontended lookups at every slot phase: singles, then pairs on one port
    for (int i = 0; i < 64; i++) begin
      send(i % 8, pool_address(), -1, 1'b1);
      cycles(3);
    end
    for (int i = 0; i < 48; i++) begin
      send(i % 8, pool_address(), -1, 1'b1);
      send(i % 8, pool_address(), -1, 1'b1);
      cycles(5);
    end
    wait_lookups();

    // all ports at full rate with a replay write offered in every write slot
    void'(write_tables(model, 1 - active_copy));
    while (update_queue.size() > window / 8 + 16)
      void'(update_queue.pop_back());
    if (update_queue.size() < window / 8 + 16)
      fail($sformatf("bench: %0d replay writes for %0d write slots", update_queue.size(), window / 8));
    start_streams();
    cycles(64);
    window_start = edge_count + 2;
    window_end = window_start + window;
    $display("FIGURE peak_from_ns %0d", longint'($realtime));
    cycles(window);
    $display("FIGURE peak_to_ns %0d", longint'($realtime));
    cycles(8);
    if (window_writes != window / 8)
      fail($sformatf("%0d table writes taken in %0d write slots", window_writes, window / 8));
    stop_streams();
    update_queue.delete();
    wait_lookups();
    wait_updates();

    $display("FIGURE issue_permille %0d", window_results * 1000 / window);
    $display("FIGURE peak_write_slots_permille %0d", window_writes * 1000 / (window / 8));
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (timed_count != 64 + 96)
      fail($sformatf("%0d timed lookups answered", timed_count));

    // counts of the whole run, for a power figure taken over all of it
    $display("workload: %0d results and %0d table writes in %0d cycles from reset", results_seen,
             writes_accepted, edge_count);
  endtask

  // main

  function automatic void finish_run();
    $display("%0d results checked, %0d update entries", results_seen, updates_accepted);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endfunction

  initial begin
    string test;

    image = new();
    model = new();
    for (int port = 0; port < 8; port++) begin
      stream[port] = 1'b0;
      accept_planned[port] = 1'b0;
      occupancy_before[port] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "directed";

    #1;
    rst_n = 1'b0;
    started = 1'b1;
    #80;
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    wait_run();

    case (test)
      "directed": run_directed();
      "flip":     run_flip();
      "ecc":      run_ecc();
      "bist":     run_bist();
      "bist_fault": run_bist_fault();
      "reset":    run_reset();
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    wait_lookups();
    wait_updates();
    cycles(8);
    finish_run();
  end

  initial begin
    #1;
    repeat (80000) @(posedge clk);
    fail("watchdog");
    finish_run();
  end

endmodule
