module lpm_update_channel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  op,
  input  logic [31:0] prefix,
  input  logic [5:0]  length,
  input  logic [25:0] result,
  output logic        busy,
  output logic        done,
  output logic [2:0]  code,
  output logic [7:0]  route_count,

  input  logic        bist_request,
  input  logic        bist_end,

  input  logic        inject_enable,
  input  logic [2:0]  inject_mem,
  input  logic        inject_copy,
  input  logic [7:0]  inject_addr,
  input  logic [63:0] inject_mask,
  output logic        inject_used,

  output logic        lost,
  output logic [28:0] lost_key,
  output logic [7:0]  corrected_count,
  output logic [7:0]  uncorrectable_count,

  output logic        store_enable,
  output logic        store_write,
  output logic        store_read,
  output logic [7:0]  store_addr,
  output logic [63:0] store_wdata,
  input  logic [63:0] store_rdata,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic        upd_flip,
  output logic [2:0]  upd_mem,
  output logic        upd_copy,
  output logic [7:0]  upd_addr,
  output logic [63:0] upd_data,
  input  logic        sts_active,
  input  logic        sts_drained
);

  localparam logic [2:0] OP_DELETE = 3'd2;
  localparam logic [2:0] OP_DEFAULT = 3'd3;
  localparam logic [2:0] OP_REFRESH = 3'd4;
  localparam logic [2:0] OP_LOAD = 3'd5;

  localparam logic [2:0] CODE_DONE = 3'd0;
  localparam logic [2:0] CODE_FULL = 3'd1;
  localparam logic [2:0] CODE_MISSING = 3'd2;
  localparam logic [2:0] CODE_INVALID = 3'd3;
  localparam logic [2:0] CODE_LOST = 3'd4;
  localparam logic [2:0] CODE_ABORTED = 3'd5;

  localparam logic [2:0] MEM_ROOT = 3'd0;
  localparam logic [2:0] MEM_RESULT = 3'd5;
  localparam logic [2:0] MEM_STORE = 3'd6;

  typedef enum logic [4:0] {
    IDLE,
    START,
    SCAN,
    SEARCH_END,
    STORE_KEY,
    STORE_RESULT,
    LOST_READ,
    LOST_WAIT,
    REMOVE,
    MOVE_READ,
    MOVE_WAIT,
    PASS_START,
    SHORT_KEY,
    SHORT_KEY_WAIT,
    SHORT_RESULT_READ,
    SHORT_RESULT_WAIT,
    SHORT_PUSH,
    ALLOCATE,
    NODE_WRITE,
    RESULT_READ,
    RESULT_WAIT,
    RESULT_PUSH,
    NODE_NEXT,
    DESCEND,
    NODE_DONE,
    FLIP,
    FLIP_WAIT,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;

  // command
  logic [28:0] command_key;
  logic [25:0] command_result;
  logic        is_delete;
  logic        is_load;
  logic        command_invalid;
  logic        invalid;
  logic [31:0] host_mask;
  logic [2:0]  outcome;
  logic        searching;
  logic        found;
  logic        replay;
  logic        write_copy;
  logic [25:0] default_result;
  logic [7:0]  count;
  logic [6:0]  last_slot;
  logic [6:0]  target_slot;
  logic        move_word;
  logic        active_seen;
  logic        drained_seen;

  // route store pipeline
  logic        read_issue;
  logic        read_decode;
  logic        write_issue;
  logic        write_raw;
  logic        write_back;
  logic [7:0]  store_address;
  logic [7:0]  write_address;
  logic        request_decode;
  logic        access_valid;
  logic        access_decode;
  logic [7:0]  access_address;
  logic        capture_valid;
  logic        capture_decode;
  logic [7:0]  capture_address;
  logic [63:0] capture_word;
  // bits 56:29 of a route store word are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] word_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_corrected;
  logic        word_uncorrectable;
  logic        decoded_valid;
  logic [7:0]  decoded_address;
  logic [6:0]  decoded_slot;
  logic [28:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic        corrected_read;
  logic        scan_error;
  logic        search_match;
  logic [56:0] store_data;
  logic [63:0] store_code;
  logic        store_inject;

  // scan of one node
  logic [7:0]  scan_slot;
  logic        scan_enter;
  logic        pipe_busy;
  logic [7:0]  root;
  logic [1:0]  depth;
  logic [3:0]  nibble [3];
  logic [23:0] path;
  logic [23:0] path_mask;
  logic        path_match;
  logic [3:0]  route_nibble;
  logic [2:0]  route_band;
  logic [2:0]  level_band;
  logic [4:0]  internal_index;
  logic [7:0]  cover_mask;
  logic        eval_hit;
  logic [4:0]  eval_index;
  logic [6:0]  eval_slot;
  logic        eval_short;
  logic        eval_cover;
  logic [2:0]  eval_length;
  logic [30:0] node_map;
  logic [6:0]  route_slot [31];
  logic        short_valid;
  logic [2:0]  short_length;
  logic [6:0]  short_slot;
  logic [7:0]  short_index;
  logic [7:0]  short_seen;

  // allocation and walk
  logic [7:0]  next_result;
  logic [6:0]  next_node [4];
  logic [1:0]  child_level;
  logic [7:0]  result_base;
  logic [6:0]  child_base;
  logic [6:0]  node_index;
  logic        pointer;
  logic        short_copy;
  logic [7:0]  leaf_index;
  logic [30:0] pending;
  logic [4:0]  pending_first;
  logic [15:0] stack_map [3];
  logic [15:0] stack_top;
  logic [15:0] stack_parent;
  logic [3:0]  next_child;
  logic        root_last;
  state_t      root_next_state;

  // update queue
  logic        push;
  logic        push_flip;
  logic [2:0]  push_mem;
  logic [7:0]  push_addr;
  logic [56:0] push_data;
  logic        space;
  logic        sender_idle;
  logic        sender_inject_used;

  // strobes of the sequencer
  logic        take_command;
  logic        abort;
  logic        lose;
  logic        allocate;
  logic        descend;
  logic        ascend;
  logic        result_push;
  logic        root_advance;
  logic        pass_begin;
  logic        count_up;
  logic        count_down;

  assign busy = state != IDLE;
  assign route_count = count;
  assign last_slot = count[6:0] - 7'd1;

  // command check
  assign host_mask = 32'hffff_ffff >> length;
  assign command_invalid = prefix[31:24] != 8'd10
                        || length < 6'd8
                        || length > 6'd32
                        || (prefix & host_mask) != 32'd0;

  // status of the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      drained_seen <= 1'b0;
    end else begin
      active_seen <= sts_active;
      drained_seen <= sts_drained;
    end
  end

  // node being built
  assign path = {root, nibble[0], nibble[1], nibble[2], 4'd0};
  assign root_last = root == 8'hff;
  assign root_next_state = root_last ? (replay ? FINISH : FLIP) : SCAN;
  assign short_copy = depth == 2'd0 && pointer && !node_map[0] && short_valid;
  assign child_level = depth + 2'd1;

  always_comb begin
    if (node_map[0])
      leaf_index = next_result;
    else if (short_valid)
      leaf_index = short_index;
    else
      leaf_index = 8'd0;
  end

  always_comb begin
    pending_first = 5'd0;
    for (int i = 30; i >= 0; i--) begin
      if (pending[i])
        pending_first = 5'(i);
    end
  end

  // children still to build below the current node and below its parent
  always_comb begin
    unique case (depth)
      2'd0: stack_top = stack_map[0];
      2'd1: stack_top = stack_map[1];
      2'd2, 2'd3: stack_top = stack_map[2];
    endcase
  end

  always_comb begin
    unique case (depth)
      2'd0, 2'd1: stack_parent = stack_map[0];
      2'd2: stack_parent = stack_map[1];
      2'd3: stack_parent = stack_map[2];
    endcase
  end

  always_comb begin
    next_child = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (stack_top[i])
        next_child = 4'(i);
    end
  end

  // sequencer
  always_comb begin
    state_next = state;
    take_command = 1'b0;
    abort = 1'b0;
    lose = 1'b0;
    allocate = 1'b0;
    descend = 1'b0;
    ascend = 1'b0;
    result_push = 1'b0;
    root_advance = 1'b0;
    pass_begin = 1'b0;
    count_up = 1'b0;
    count_down = 1'b0;
    read_issue = 1'b0;
    read_decode = 1'b0;
    write_issue = 1'b0;
    write_raw = 1'b0;
    write_back = 1'b0;
    store_address = {scan_slot[6:0], 1'b0};
    push = 1'b0;
    push_flip = 1'b0;
    push_mem = MEM_RESULT;
    push_addr = next_result;
    push_data = {31'd0, decoded_data[25:0]};

    if (bist_request && state != IDLE && state != FINISH) begin
      abort = 1'b1;
      state_next = FINISH;
    end else begin
      unique case (state)
        IDLE: begin
          if (start && !bist_request) begin
            take_command = 1'b1;
            state_next = START;
          end
        end

        START: begin
          if (!searching)
            state_next = PASS_START;
          else if (invalid)
            state_next = FINISH;
          else
            state_next = SCAN;
        end

        // The store has one port, so the scan holds its next read for one
        // cycle while a corrected word is written back.
        SCAN: begin
          if (scan_error) begin
            lose = 1'b1;
            state_next = LOST_READ;
          end else if (corrected_read) begin
            write_back = 1'b1;
          end else if (scan_slot != count) begin
            read_issue = 1'b1;
            read_decode = 1'b1;
          end else if (!pipe_busy) begin
            state_next = searching ? SEARCH_END : ALLOCATE;
          end
        end

        SEARCH_END: begin
          if (is_delete) begin
            if (found)
              state_next = REMOVE;
            else if (outcome == CODE_LOST)
              state_next = PASS_START;
            else
              state_next = FINISH;
          end else if (found) begin
            state_next = STORE_RESULT;
          end else if (count[7]) begin
            state_next = FINISH;
          end else begin
            state_next = STORE_KEY;
          end
        end

        STORE_KEY: begin
          write_issue = 1'b1;
          store_address = write_address;
          state_next = STORE_RESULT;
        end

        STORE_RESULT: begin
          write_issue = 1'b1;
          store_address = write_address;
          count_up = !found;
          state_next = is_load && outcome != CODE_LOST ? FINISH : PASS_START;
        end

        LOST_READ: begin
          read_issue = 1'b1;
          read_decode = 1'b1;
          store_address = {target_slot, 1'b0};
          state_next = LOST_WAIT;
        end

        LOST_WAIT: begin
          write_back = corrected_read;
          if (decoded_valid)
            state_next = REMOVE;
        end

        REMOVE: begin
          if (target_slot == last_slot) begin
            count_down = 1'b1;
            state_next = searching ? SCAN : PASS_START;
          end else begin
            state_next = MOVE_READ;
          end
        end

        MOVE_READ: begin
          read_issue = 1'b1;
          store_address = {last_slot, move_word};
          state_next = MOVE_WAIT;
        end

        // The move copies the code words as read, without correction. An
        // error moves with the route and is met when the rebuild reads it.
        MOVE_WAIT: begin
          if (capture_valid) begin
            write_issue = 1'b1;
            write_raw = 1'b1;
            store_address = write_address;
            if (move_word) begin
              count_down = 1'b1;
              state_next = searching ? SCAN : PASS_START;
            end else begin
              state_next = MOVE_READ;
            end
          end
        end

        PASS_START: begin
          if (space) begin
            pass_begin = 1'b1;
            push = 1'b1;
            push_addr = 8'd0;
            push_data = {31'd0, default_result};
            state_next = SHORT_KEY;
          end
        end

        SHORT_KEY: begin
          if (scan_slot == count) begin
            state_next = SCAN;
          end else begin
            read_issue = 1'b1;
            read_decode = 1'b1;
            state_next = SHORT_KEY_WAIT;
          end
        end

        // the result read of a corrected short route waits a cycle for the write-back
        SHORT_KEY_WAIT: begin
          write_back = corrected_read;
          if (decoded_valid) begin
            if (decoded_uncorrectable) begin
              lose = 1'b1;
              state_next = LOST_READ;
            end else if (decoded_data[28:27] == 2'd0) begin
              if (decoded_corrected) begin
                state_next = SHORT_RESULT_READ;
              end else begin
                read_issue = 1'b1;
                read_decode = 1'b1;
                store_address = {scan_slot[6:0], 1'b1};
                state_next = SHORT_RESULT_WAIT;
              end
            end else begin
              state_next = SHORT_KEY;
            end
          end
        end

        SHORT_RESULT_READ: begin
          read_issue = 1'b1;
          read_decode = 1'b1;
          store_address = {scan_slot[6:0], 1'b1};
          state_next = SHORT_RESULT_WAIT;
        end

        SHORT_RESULT_WAIT: begin
          write_back = corrected_read;
          if (decoded_valid) begin
            if (decoded_uncorrectable) begin
              lose = 1'b1;
              state_next = LOST_READ;
            end else begin
              state_next = SHORT_PUSH;
            end
          end
        end

        SHORT_PUSH: begin
          if (space) begin
            push = 1'b1;
            result_push = 1'b1;
            state_next = SHORT_KEY;
          end
        end

        ALLOCATE: begin
          if (depth != 2'd0) begin
            allocate = 1'b1;
            state_next = NODE_WRITE;
          end else if (space) begin
            allocate = 1'b1;
            push = 1'b1;
            push_mem = MEM_ROOT;
            push_addr = root;
            push_data = pointer ? {46'd0, 4'b1000, next_node[0]} : {49'd0, leaf_index};
            if (pointer) begin
              state_next = NODE_WRITE;
            end else if (node_map[0]) begin
              state_next = RESULT_READ;
            end else begin
              root_advance = 1'b1;
              state_next = root_next_state;
            end
          end
        end

        NODE_WRITE: begin
          if (space) begin
            push = 1'b1;
            push_mem = {1'b0, depth} + 3'd1;
            push_addr = {1'b0, node_index};
            push_data = {11'd0, result_base, child_base, node_map[14:0], node_map[30:15]};
            state_next = RESULT_READ;
          end
        end

        RESULT_READ: begin
          if (pending == 31'd0) begin
            state_next = NODE_NEXT;
          end else begin
            read_issue = 1'b1;
            read_decode = 1'b1;
            store_address = {route_slot[pending_first], 1'b1};
            state_next = RESULT_WAIT;
          end
        end

        RESULT_WAIT: begin
          write_back = corrected_read;
          if (decoded_valid) begin
            if (decoded_uncorrectable) begin
              lose = 1'b1;
              state_next = LOST_READ;
            end else begin
              state_next = RESULT_PUSH;
            end
          end
        end

        RESULT_PUSH: begin
          if (space) begin
            push = 1'b1;
            result_push = 1'b1;
            state_next = RESULT_READ;
          end
        end

        NODE_NEXT: begin
          if (depth != 2'd3 && node_map[30:15] != 16'd0) begin
            state_next = DESCEND;
          end else if (depth == 2'd0) begin
            root_advance = 1'b1;
            state_next = root_next_state;
          end else begin
            state_next = NODE_DONE;
          end
        end

        DESCEND: begin
          descend = 1'b1;
          state_next = SCAN;
        end

        NODE_DONE: begin
          ascend = 1'b1;
          if (stack_parent != 16'd0) begin
            state_next = DESCEND;
          end else if (depth == 2'd1) begin
            root_advance = 1'b1;
            state_next = root_next_state;
          end
        end

        FLIP: begin
          if (space) begin
            push = 1'b1;
            push_flip = 1'b1;
            state_next = FLIP_WAIT;
          end
        end

        FLIP_WAIT: begin
          if (active_seen == write_copy && drained_seen)
            state_next = PASS_START;
        end

        FINISH: begin
          if (sender_idle)
            state_next = IDLE;
        end
      endcase

      if (write_back) begin
        write_issue = 1'b1;
        store_address = write_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // command registers, loaded while idle so that the start pulse does not drive their enables
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      command_key <= {5'(length - 6'd8), prefix[23:0]};
      command_result <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_delete <= 1'b0;
      is_load <= 1'b0;
      invalid <= 1'b0;
    end else if (take_command) begin
      is_delete <= op == OP_DELETE;
      is_load <= op == OP_LOAD;
      invalid <= command_invalid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      default_result <= 26'd0;
    else if (bist_end)
      default_result <= 26'd0;
    else if (take_command && op == OP_DEFAULT)
      default_result <= result;
  end

  // outcome and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome <= CODE_DONE;
    end else if (take_command) begin
      outcome <= CODE_DONE;
    end else if (abort) begin
      outcome <= CODE_ABORTED;
    end else if (state == START && searching && invalid) begin
      outcome <= CODE_INVALID;
    end else if (lost) begin
      outcome <= CODE_LOST;
    end else if (state == SEARCH_END && state_next == FINISH) begin
      outcome <= is_delete ? CODE_MISSING : CODE_FULL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      code <= CODE_DONE;
    end else if (take_command) begin
      done <= 1'b0;
    end else if (state == FINISH && sender_idle) begin
      done <= 1'b1;
      code <= outcome;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      replay <= 1'b0;
    end else if (take_command) begin
      searching <= op != OP_DEFAULT && op != OP_REFRESH;
      replay <= 1'b0;
    end else begin
      if (state == SEARCH_END)
        searching <= 1'b0;
      if (lose)
        replay <= 1'b0;
      else if (state == FLIP_WAIT && state_next == PASS_START)
        replay <= 1'b1;
    end
  end

  // Queue entries carry no copy. Every entry waiting belongs to the current
  // pass, because the replay starts only once the flip has left the queue and
  // a restart after a lost route keeps the same shadow copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_copy <= 1'b0;
    else if (pass_begin)
      write_copy <= !active_seen;
  end

  // route count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 8'd0;
    else if (bist_end)
      count <= 8'd0;
    else if (count_up)
      count <= count + 8'd1;
    else if (count_down)
      count <= count - 8'd1;
  end

  // slot of the found or lost route
  always_ff @(posedge clk) begin
    if (lose || search_match)
      target_slot <= decoded_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      found <= 1'b0;
    else if (scan_enter)
      found <= 1'b0;
    else if (search_match)
      found <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      move_word <= 1'b0;
    else if (state == REMOVE)
      move_word <= 1'b0;
    else if (state == MOVE_WAIT && capture_valid)
      move_word <= 1'b1;
  end

  // route store access
  always_comb begin
    if (state == STORE_KEY)
      write_address = {count[6:0], 1'b0};
    else if (state == STORE_RESULT)
      write_address = {found ? target_slot : count[6:0], 1'b1};
    else if (state == MOVE_WAIT)
      write_address = {target_slot, move_word};
    else
      write_address = decoded_address;
  end

  // A corrected word is written back encoded afresh from its data bits,
  // which gives the same code word as flipping the bit that was in error.
  // The choice follows the state alone, to keep the sequencer off this path.
  always_comb begin
    if (state == STORE_KEY)
      store_data = {28'd0, command_key};
    else if (state == STORE_RESULT)
      store_data = {31'd0, command_result};
    else
      store_data = {28'd0, decoded_data};
  end

  lpm_secded_enc #(.M(6)) u_store_enc (
    .data(store_data),
    .code(store_code)
  );

  assign store_inject = inject_enable && inject_mem == MEM_STORE && write_address == inject_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_read <= 1'b0;
      store_write <= 1'b0;
      request_decode <= 1'b0;
    end else begin
      store_enable <= read_issue || write_issue;
      store_read <= read_issue;
      store_write <= write_issue;
      request_decode <= read_decode;
    end
  end

  always_ff @(posedge clk) begin
    store_addr <= store_address;
    if (write_issue)
      store_wdata <= (write_raw ? capture_word : store_code) ^ (store_inject ? inject_mask : 64'd0);
  end

  assign corrected_read = decoded_valid && decoded_corrected;
  assign scan_error = state == SCAN && decoded_valid && decoded_uncorrectable;
  assign search_match = state == SCAN && searching && decoded_valid && decoded_data == command_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_decode <= 1'b0;
      capture_valid <= 1'b0;
      capture_decode <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      access_valid <= store_read && !scan_error;
      access_decode <= request_decode;
      capture_valid <= access_valid && !scan_error;
      capture_decode <= access_decode;
      decoded_valid <= capture_valid && capture_decode && !scan_error;
    end
  end

  // The macro's read data arrives late in the cycle, so it goes into the
  // capture flops alone and is decoded in the next cycle.
  always_ff @(posedge clk) begin
    access_address <= store_addr;
    capture_address <= access_address;
    capture_word <= store_rdata;
    if (capture_valid) begin
      decoded_address <= capture_address;
      decoded_data <= word_data[28:0];
      decoded_corrected <= word_corrected;
      decoded_uncorrectable <= word_uncorrectable;
    end
  end

  assign decoded_slot = decoded_address[7:1];

  lpm_secded_dec #(.M(6)) u_store_dec (
    .code         (capture_word),
    .data         (word_data),
    .corrected    (word_corrected),
    .uncorrectable(word_uncorrectable)
  );

  // error counters
  // A corrected word counts once, with its write-back. A read still in flight
  // when BIST ends the command is neither written back nor counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corrected_count <= 8'd0;
    else if (write_back && corrected_count != 8'hff)
      corrected_count <= corrected_count + 8'd1;
  end

  assign lost = state == LOST_WAIT && decoded_valid;
  assign lost_key = decoded_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      uncorrectable_count <= 8'd0;
    else if (lost && uncorrectable_count != 8'hff)
      uncorrectable_count <= uncorrectable_count + 8'd1;
  end

  // scan of the route store
  assign scan_enter = state_next == SCAN && state != SCAN;
  assign pipe_busy = store_read || access_valid || capture_valid || decoded_valid || eval_hit || eval_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_slot <= 8'd0;
    else if (scan_enter || pass_begin)
      scan_slot <= 8'd0;
    else if (read_issue && state == SCAN)
      scan_slot <= scan_slot + 8'd1;
    else if (state == SHORT_KEY_WAIT && state_next == SHORT_KEY)
      scan_slot <= scan_slot + 8'd1;
    else if (state == SHORT_PUSH && result_push)
      scan_slot <= scan_slot + 8'd1;
  end

  // route against the node: internal prefix, child or short route
  always_comb begin
    unique case (depth)
      2'd0: path_mask = 24'hff_0000;
      2'd1: path_mask = 24'hff_f000;
      2'd2: path_mask = 24'hff_ff00;
      2'd3: path_mask = 24'hff_fff0;
    endcase
  end

  always_comb begin
    unique case (depth)
      2'd0: route_nibble = decoded_data[15:12];
      2'd1: route_nibble = decoded_data[11:8];
      2'd2: route_nibble = decoded_data[7:4];
      2'd3: route_nibble = decoded_data[3:0];
    endcase
  end

  always_comb begin
    unique case (decoded_data[25:24])
      2'd0: internal_index = 5'd0;
      2'd1: internal_index = 5'd1 + 5'(route_nibble[3]);
      2'd2: internal_index = 5'd3 + 5'(route_nibble[3:2]);
      2'd3: internal_index = 5'd7 + 5'(route_nibble[3:1]);
    endcase
  end

  assign path_match = ((decoded_data[23:0] ^ path) & path_mask) == 24'd0;
  assign route_band = decoded_data[28:26];
  assign level_band = {1'b0, depth} + 3'd2;
  assign cover_mask = ~(8'hff >> decoded_data[26:24]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_hit <= 1'b0;
      eval_short <= 1'b0;
    end else begin
      eval_hit <= state == SCAN && decoded_valid && !decoded_uncorrectable && path_match && route_band >= level_band;
      eval_short <= state == SCAN && decoded_valid && !decoded_uncorrectable && decoded_data[28:27] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    eval_cover <= ((decoded_data[23:16] ^ root) & cover_mask) == 8'd0;
    eval_slot <= decoded_slot;
    eval_length <= decoded_data[26:24];
    eval_index <= route_band == level_band ? internal_index : 5'd15 + 5'(route_nibble);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      node_map <= 31'd0;
    else if (scan_enter)
      node_map <= 31'd0;
    else if (eval_hit)
      node_map[eval_index] <= 1'b1;
    else if (allocate && short_copy)
      node_map[0] <= 1'b1;
  end

  // any route longer than /16 makes the root entry a pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer <= 1'b0;
    else if (scan_enter)
      pointer <= 1'b0;
    else if (eval_hit && eval_index != 5'd0)
      pointer <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (eval_hit)
      route_slot[eval_index] <= eval_slot;
    else if (allocate && short_copy)
      route_slot[0] <= short_slot;
  end

  // longest short route over the root entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
      short_seen <= 8'd0;
    end else if (scan_enter) begin
      short_valid <= 1'b0;
      short_seen <= 8'd0;
    end else if (eval_short) begin
      short_seen <= short_seen + 8'd1;
      if (eval_cover && (!short_valid || eval_length > short_length))
        short_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_short && eval_cover && (!short_valid || eval_length > short_length)) begin
      short_length <= eval_length;
      short_slot <= eval_slot;
      short_index <= short_seen + 8'd1;
    end
  end

  // Results and child nodes take their indices one by one as they are written,
  // not as a block when their node is built. The indices are the same because
  // nothing else allocates on that table until the block is complete.
  always_ff @(posedge clk) begin
    if (pass_begin)
      next_result <= 8'd1;
    else if (result_push)
      next_result <= next_result + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      for (int level = 0; level < 4; level++)
        next_node[level] <= 7'd0;
    end else if (allocate && depth == 2'd0 && pointer) begin
      next_node[0] <= next_node[0] + 7'd1;
    end else if (descend) begin
      next_node[child_level] <= next_node[child_level] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      result_base <= next_result;
      child_base <= depth == 2'd3 ? 7'd0 : next_node[child_level];
    end
    if (allocate && depth == 2'd0)
      node_index <= next_node[0];
    else if (descend)
      node_index <= next_node[child_level];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 31'd0;
    else if (allocate)
      pending <= {depth == 2'd3 ? node_map[30:15] : 16'd0, node_map[14:1], node_map[0] || short_copy};
    else if (state == RESULT_READ)
      pending <= pending & (pending - 31'd1);
  end

  // depth-first walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= 8'd0;
      depth <= 2'd0;
    end else if (pass_begin) begin
      root <= 8'd0;
      depth <= 2'd0;
    end else begin
      if (root_advance)
        root <= root + 8'd1;
      if (descend)
        depth <= depth + 2'd1;
      else if (ascend)
        depth <= depth - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int level = 0; level < 3; level++)
        stack_map[level] <= 16'd0;
    end else if (state == NODE_NEXT && state_next == DESCEND) begin
      stack_map[depth] <= node_map[30:15];
    end else if (descend) begin
      stack_map[depth] <= stack_top & (stack_top - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (descend)
      nibble[depth] <= next_child;
  end

  // update bus
  lpm_update_sender u_sender (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_flip    (push_flip),
    .push_mem     (push_mem),
    .push_addr    (push_addr),
    .push_data    (push_data),
    .space        (space),
    .idle         (sender_idle),
    .copy         (write_copy),
    .inject_enable(inject_enable),
    .inject_mem   (inject_mem),
    .inject_copy  (inject_copy),
    .inject_addr  (inject_addr),
    .inject_mask  (inject_mask),
    .inject_used  (sender_inject_used),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_flip     (upd_flip),
    .upd_mem      (upd_mem),
    .upd_copy     (upd_copy),
    .upd_addr     (upd_addr),
    .upd_data     (upd_data)
  );

  assign inject_used = sender_inject_used || (write_issue && store_inject);

endmodule
