package lpm_model_pkg;

  typedef struct packed {
    logic [23:0] prefix;
    logic [5:0]  length;
    logic [25:0] result;
  } route_t;

  typedef struct packed {
    logic [56:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  typedef struct packed {
    logic [2:0] memory;
    logic       copy;
    logic [7:0] address;
    logic       uncorrectable;
  } table_error_t;

  // extended hamming codes

  function automatic logic [63:0] encode(logic [56:0] data, int length);
    logic [63:0] word;
    int          next;
    word = '0;
    next = 0;
    for (int position = 3; position < length; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int check = 1; check < length; check = check * 2) begin
      for (int position = 3; position < length; position++) begin
        if ((position & check) != 0 && position != check)
          word[check] ^= word[position];
      end
    end
    word[0] = ^word;
    return word;
  endfunction

  function automatic logic [15:0] encode16(logic [10:0] data);
    return 16'(encode(57'(data), 16));
  endfunction

  function automatic logic [31:0] encode32(logic [25:0] data);
    return 32'(encode(57'(data), 32));
  endfunction

  function automatic logic [63:0] encode64(logic [56:0] data);
    return encode(data, 64);
  endfunction

  function automatic decoded_t decode(logic [63:0] word, int length);
    decoded_t decoded;
    int       syndrome;
    logic     parity;
    int       next;
    syndrome = 0;
    parity = 0;
    for (int position = 0; position < length; position++) begin
      parity ^= word[position];
      if (word[position])
        syndrome ^= position;
    end

    decoded = '0;
    if (parity) begin
      decoded.corrected = 1'b1;
      word[syndrome] = ~word[syndrome];
    end else if (syndrome != 0) begin
      decoded.uncorrectable = 1'b1;
    end

    next = 0;
    for (int position = 3; position < length; position++) begin
      if ((position & (position - 1)) != 0) begin
        decoded.data[next] = word[position];
        next++;
      end
    end
    return decoded;
  endfunction

  function automatic int count_ones(logic [15:0] bits);
    int total = 0;
    for (int i = 0; i < 16; i++)
      total += int'(bits[i]);
    return total;
  endfunction

  // match positions in the internal bitmap, longest first
  function automatic void internal_positions(logic [3:0] nibble, output int positions[4]);
    positions[0] = 7 + int'(nibble[3:1]);
    positions[1] = 3 + int'(nibble[3:2]);
    positions[2] = 1 + int'(nibble[3]);
    positions[3] = 0;
  endfunction

  function automatic logic [50:0] format_result(logic [63:0] request, int port, logic [25:0] entry,
                                                logic matched, logic uncorrectable);
    logic [15:0] payload;
    if (request[32])
      payload = {13'd0, entry[25:24], entry[16 + port]};
    else
      payload = entry[15:0];
    return {uncorrectable, ~matched, matched, request[32], request[63:48], request[47:33], payload};
  endfunction

  function automatic logic [31:0] host_mask(int length);
    return 32'((64'd1 << (32 - length)) - 1);
  endfunction

  class lpm_domain_model;
    route_t      routes[$];
    logic [25:0] default_result;

    logic [10:0] root [256];
    logic [56:0] node [4][128];
    logic [25:0] result [256];
    int          nodes_used [4];
    int          results_used;

    function new();
      default_result = '0;
      build();
    endfunction

    // commands

    function int find(logic [31:0] prefix, int length);
      foreach (routes[slot]) begin
        if (routes[slot].prefix == prefix[23:0] && int'(routes[slot].length) == length)
          return slot;
      end
      return -1;
    endfunction

    function int check_route(logic [31:0] prefix, int length);
      if (prefix[31:24] != 8'd10 || length < 8 || length > 32)
        return 3;
      if ((prefix & host_mask(length)) != 0)
        return 3;
      return 0;
    endfunction

    function int store(logic [31:0] prefix, int length, logic [25:0] value);
      route_t route;
      int     slot;
      if (check_route(prefix, length) != 0)
        return 3;
      slot = find(prefix, length);
      if (slot >= 0) begin
        routes[slot].result = value;
        return 0;
      end
      if (routes.size() >= 128)
        return 1;
      route.prefix = prefix[23:0];
      route.length = 6'(length);
      route.result = value;
      routes.push_back(route);
      return 0;
    endfunction

    function int add(logic [31:0] prefix, int length, logic [25:0] result);
      int code = store(prefix, length, result);
      if (code == 0)
        build();
      return code;
    endfunction

    function int load(logic [31:0] prefix, int length, logic [25:0] result);
      return store(prefix, length, result);
    endfunction

    function int remove(logic [31:0] prefix, int length);
      int slot;
      if (check_route(prefix, length) != 0)
        return 3;
      slot = find(prefix, length);
      if (slot < 0)
        return 2;
      delete_slot(slot);
      build();
      return 0;
    endfunction

    function void set_default(logic [25:0] result);
      default_result = result;
      build();
    endfunction

    function int refresh();
      build();
      return 0;
    endfunction

    function void lose_slot(int slot);
      delete_slot(slot);
      build();
    endfunction

    function void delete_slot(int slot);
      routes[slot] = routes[routes.size() - 1];
      void'(routes.pop_back());
    endfunction

    // rebuild

    function int route_at(logic [23:0] prefix, int length);
      foreach (routes[slot]) begin
        if (routes[slot].prefix == prefix && int'(routes[slot].length) == length)
          return slot;
      end
      return -1;
    endfunction

    function bit has_route_below(logic [23:0] prefix, int length, int min_length);
      foreach (routes[slot]) begin
        if (int'(routes[slot].length) >= min_length &&
            (routes[slot].prefix >> (24 - length + 8)) == (prefix >> (24 - length + 8)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void build_node(int level, int index, logic [23:0] prefix, int first_slot);
      int          base_length = 16 + 4 * (level - 1);
      int          shift = 12 - 4 * (level - 1);
      logic [14:0] internal = '0;
      logic [15:0] children = '0;
      logic [25:0] values[$];
      int          child_base;
      int          result_base;
      int          rank;

      for (int position = 0; position < 15; position++) begin
        int          depth = (position >= 7) ? 3 : (position >= 3) ? 2 : (position >= 1) ? 1 : 0;
        int          value = position - ((1 << depth) - 1);
        logic [23:0] target = prefix | 24'(value << (shift + 4 - depth));
        int          slot = route_at(target, base_length + depth);
        if (level == 1 && depth == 0) begin
          if (first_slot >= 0) begin
            internal[0] = 1'b1;
            values.push_back(routes[first_slot].result);
          end
        end else if (slot >= 0) begin
          internal[position] = 1'b1;
          values.push_back(routes[slot].result);
        end
      end

      for (int nibble = 0; nibble < 16; nibble++) begin
        logic [23:0] child_prefix = prefix | 24'(nibble << shift);
        if (level < 4)
          children[nibble] = has_route_below(child_prefix, base_length + 4, base_length + 4);
        else if (route_at(child_prefix, 32) >= 0) begin
          children[nibble] = 1'b1;
          values.push_back(routes[route_at(child_prefix, 32)].result);
        end
      end

      result_base = results_used;
      foreach (values[i]) begin
        if (results_used > 255)
          $error("model: more than 256 results");
        else
          result[results_used] = values[i];
        results_used++;
      end
      child_base = 0;
      if (level < 4) begin
        child_base = nodes_used[level];
        nodes_used[level] += count_ones(children);
        if (nodes_used[level] > 128)
          $error("model: more than 128 nodes at level %0d", level + 1);
      end
      node[level - 1][index] = {11'd0, 8'(result_base), 7'(child_base), internal, children};

      rank = 0;
      if (level < 4) begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          if (children[nibble]) begin
            build_node(level + 1, child_base + rank, prefix | 24'(nibble << shift), -1);
            rank++;
          end
        end
      end
    endfunction

    function void build();
      int short_result[int];

      foreach (root[i])
        root[i] = '0;
      foreach (node[level, i])
        node[level][i] = '0;
      foreach (result[i])
        result[i] = '0;
      nodes_used = '{default: 0};
      result[0] = default_result;
      results_used = 1;

      foreach (routes[slot]) begin
        if (routes[slot].length < 16) begin
          short_result[slot] = results_used;
          result[results_used] = routes[slot].result;
          results_used++;
        end
      end

      for (int entry = 0; entry < 256; entry++) begin
        int sixteen = -1;
        int covering = -1;
        bit deeper = 0;
        foreach (routes[slot]) begin
          int length = int'(routes[slot].length);
          if (length >= 16 && int'(routes[slot].prefix[23:16]) == entry) begin
            if (length == 16)
              sixteen = slot;
            else
              deeper = 1;
          end else if (length < 16 && (entry >> (16 - length)) == (int'(routes[slot].prefix[23:16]) >> (16 - length))) begin
            if (covering < 0 || length > int'(routes[covering].length))
              covering = slot;
          end
        end

        if (!deeper) begin
          if (sixteen >= 0) begin
            root[entry] = 11'(results_used);
            result[results_used] = routes[sixteen].result;
            results_used++;
          end else if (covering >= 0) begin
            root[entry] = 11'(short_result[covering]);
          end
        end else begin
          int index = nodes_used[0];
          nodes_used[0]++;
          root[entry] = {1'b1, 3'd0, 7'(index)};
          build_node(1, index, {8'(entry), 16'd0}, (sixteen >= 0) ? sixteen : covering);
        end
      end

      check_build();
    endfunction

    // walk and expected results

    function void walk(logic [31:0] address, output int root_entry, output int node_index [4],
                       output int result_index);
      logic [10:0] entry;
      logic [6:0]  index;
      logic [7:0]  best;
      root_entry = -1;
      node_index = '{-1, -1, -1, -1};
      result_index = -1;
      if (address[31:24] != 8'd10)
        return;

      root_entry = int'(address[23:16]);
      entry = root[root_entry];
      if (!entry[10]) begin
        result_index = int'(entry[7:0]);
        return;
      end

      index = entry[6:0];
      best = '0;
      for (int level = 1; level <= 4; level++) begin
        logic [56:0] word = node[level - 1][index];
        logic [3:0]  nibble = address[15 - 4 * (level - 1) -: 4];
        logic [15:0] children = word[15:0];
        logic [14:0] internal = word[30:16];
        int          positions[4];
        node_index[level - 1] = int'(index);
        internal_positions(nibble, positions);
        foreach (positions[i]) begin
          if (internal[positions[i]]) begin
            best = word[45:38] + 8'(count_ones(16'(internal) & ((16'd1 << positions[i]) - 16'd1)));
            break;
          end
        end
        if (!children[nibble])
          break;
        if (level == 4) begin
          best = word[45:38] + 8'(count_ones(16'(internal))) + 8'(count_ones(children & ((16'd1 << nibble) - 1)));
          break;
        end
        index = word[37:31] + 7'(count_ones(children & ((16'd1 << nibble) - 1)));
      end
      result_index = int'(best);
    endfunction

    function logic [50:0] expect_result(logic [63:0] request, int port);
      int root_entry;
      int node_index [4];
      int result_index;
      walk(request[31:0], root_entry, node_index, result_index);
      if (result_index > 0)
        return format_result(request, port, result[result_index], 1'b1, 1'b0);
      return format_result(request, port, result[0], 1'b0, 1'b0);
    endfunction

    // plain longest-prefix match over the routes, as a check of build
    function int longest_match(logic [31:0] address);
      int best = -1;
      if (address[31:24] != 8'd10)
        return -1;
      foreach (routes[slot]) begin
        int length = int'(routes[slot].length);
        if ((({8'd10, routes[slot].prefix} ^ address) & ~host_mask(length)) == 0) begin
          if (best < 0 || length > int'(routes[best].length))
            best = slot;
        end
      end
      return best;
    endfunction

    function void check_address(logic [31:0] address);
      int          root_entry;
      int          node_index [4];
      int          result_index;
      int          slot;
      logic [25:0] expected;
      walk(address, root_entry, node_index, result_index);
      slot = longest_match(address);
      expected = (slot >= 0) ? routes[slot].result : default_result;
      if ((slot >= 0) != (result_index > 0) || result[(result_index > 0) ? result_index : 0] != expected)
        $error("model: walk of %h gives result %0d, longest match is slot %0d", address, result_index, slot);
    endfunction

    function void check_build();
      logic [31:0] address;
      foreach (routes[slot]) begin
        address = {8'd10, routes[slot].prefix};
        check_address(address);
        check_address(address | host_mask(int'(routes[slot].length)));
        check_address(address - 1);
        check_address((address | host_mask(int'(routes[slot].length))) + 1);
        check_address(address | (host_mask(int'(routes[slot].length)) & 32'h5a5a_a5a5));
      end
      address = 32'h0a00_0000;
      for (int i = 0; i < 64; i++) begin
        check_address(address);
        address = {8'd10, 24'(address * 32'd1103515245 + 32'd12345)};
      end
      check_address(32'h0b00_0000);
      check_address(32'h09ff_ffff);
    endfunction

    // code word of one table word, as the update bus carries it
    function logic [63:0] table_word(int memory, int address);
      case (memory)
        0:       return 64'(encode16(root[address]));
        5:       return 64'(encode32(result[address]));
        default: return encode64(node[memory - 1][address % 128]);
      endcase
    endfunction
  endclass

  // the code words held by the six memories of one partition, both copies,
  // with the default register, and the walk that a lookup makes over them
  class lpm_memory_image;
    logic [63:0]  word [6][2][256];
    logic [25:0]  default_entry [2];
    table_error_t errors[$];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (word[memory, copy, address])
        word[memory][copy][address] = '0;
      default_entry = '{default: '0};
    endfunction

    function void write(int memory, int copy, int address, logic [63:0] data);
      decoded_t decoded;
      case (memory)
        0:       word[0][copy][address] = 64'(data[15:0]);
        5:       word[5][copy][address] = 64'(data[31:0]);
        default: word[memory][copy][address % 128] = data;
      endcase
      if (memory == 5 && address == 0) begin
        decoded = decode(64'(data[31:0]), 32);
        default_entry[copy] = decoded.data[25:0];
      end
    endfunction

    function decoded_t read(int memory, int copy, int address);
      int           length = (memory == 0) ? 16 : (memory == 5) ? 32 : 64;
      decoded_t     decoded = decode(word[memory][copy][address], length);
      table_error_t error;
      if (decoded.corrected || decoded.uncorrectable) begin
        error.memory = 3'(memory);
        error.copy = 1'(copy);
        error.address = 8'(address);
        error.uncorrectable = decoded.uncorrectable;
        errors.push_back(error);
      end
      return decoded;
    endfunction

    // every result bit is defined, so the mask is all ones. It stays for the
    // benches that compare under it.
    function void lookup(logic [63:0] request, int port, int copy, output logic [50:0] expected,
                         output logic [50:0] mask);
      logic [31:0] address = request[31:0];
      decoded_t    decoded;
      logic [7:0]  index;
      logic [6:0]  node_index;
      logic [7:0]  best;

      errors.delete();
      mask = '1;
      if (address[31:24] != 8'd10) begin
        expected = format_result(request, port, default_entry[copy], 1'b0, 1'b0);
        return;
      end

      decoded = read(0, copy, int'(address[23:16]));
      if (decoded.uncorrectable) begin
        expected = format_result(request, port, default_entry[copy], 1'b0, 1'b1);
        return;
      end

      if (!decoded.data[10]) begin
        index = decoded.data[7:0];
      end else begin
        node_index = decoded.data[6:0];
        best = '0;
        for (int level = 1; level <= 4; level++) begin
          logic [3:0]  nibble = address[15 - 4 * (level - 1) -: 4];
          logic [15:0] children;
          logic [14:0] internal;
          int          positions[4];
          decoded = read(level, copy, int'(node_index));
          if (decoded.uncorrectable) begin
            expected = format_result(request, port, default_entry[copy], 1'b0, 1'b1);
            return;
          end
          children = decoded.data[15:0];
          internal = decoded.data[30:16];
          internal_positions(nibble, positions);
          foreach (positions[i]) begin
            if (internal[positions[i]]) begin
              best = decoded.data[45:38] + 8'(count_ones(16'(internal) & ((16'd1 << positions[i]) - 16'd1)));
              break;
            end
          end
          if (!children[nibble])
            break;
          if (level == 4) begin
            best = decoded.data[45:38] + 8'(count_ones(16'(internal))) +
                   8'(count_ones(children & ((16'd1 << nibble) - 1)));
            break;
          end
          node_index = decoded.data[37:31] + 7'(count_ones(children & ((16'd1 << nibble) - 1)));
        end
        index = best;
      end

      decoded = read(5, copy, int'(index));
      if (decoded.uncorrectable)
        expected = format_result(request, port, default_entry[copy], 1'b0, 1'b1);
      else
        expected = format_result(request, port, decoded.data[25:0], index != 0, 1'b0);
    endfunction
  endclass

endpackage
