package switch_env_pkg;

  import switch_tb_pkg::*;
  import switch_model_pkg::*;

  // GENERATORS
  localparam int GEN_PERMUTATION = 0;
  localparam int GEN_UNIFORM = 1;
  localparam int GEN_LIST = 2;
  localparam int PERMUTATIONS = 32;
  localparam int PERMUTATION_PACKETS = 4;

  localparam int MAX_FAILURES_SHOWN = 40;
  localparam int CROSSBAR_CYCLES = 4;

  class switch_env;
    switch_model model;
    lane_driver drivers[PORTS];
    lane_monitor monitors[PORTS];
    lane_pattern rx_pattern[PORTS];
    lane_pattern tx_pattern[PORTS];
    rng random;
    real period_ns;
    int cycle;
    int errors;
    int max_cycles;
    bit timed_out;
    bit verbose;

    bit [11:0] mode_request;
    int reset_request;
    int reset_first_low;
    int reset_last_low;
    bit reset_started;
    bit reset_seen;
    bit waiting_rise;
    int ready_rise[PORTS];
    bit [23:0] ready_prev;
    bit tx_lanes_apart;        // lanes above a port's first lane get their own lane_tx_ready

    bit gen_on[PORTS];
    int gen_kind;
    int gen_min[PORTS];
    int gen_max[PORTS];
    int gen_targets[PORTS][$];
    int permutation[PERMUTATIONS][GROUPS];
    int generated[PORTS];

    int sequence_number;
    int transaction_id;
    int shadow_route_port;
    int shadow_route_dest;

    int latency[PORTS][PORTS];
    int offset_seen[PORTS][4];

    // START RULES
    int last_end[PORTS];           // end of the last packet taken on each transmit port
    bit cut_start_check;           // set while nothing else contends for the ports in use
    int cut_latency;
    int stored_margin = 1 << 30;   // least margin over the store-and-forward bound
    int cut_margin = 1 << 30;      // least margin under the cut-through bound

    bit [135:0] host_history[8];
    bit [135:0] serdes_history[8];
    int bridge_latency[2];

    int window_rx[GROUPS];
    int window_tx[GROUPS];
    int window_wide_rx[GROUPS];
    int window_wide_tx[GROUPS];
    int window_start;

    bit back_to_back[PORTS];       // packets that all wait must leave with no column between them
    int idle_between[PORTS];

    // TRANSMIT PACKING
    int packing_left[PORTS];       // starts still to come before the last packet of a waiting set
    bit packing_open[PORTS];       // the set's first packet has started
    int packing_misses[PORTS];     // columns with free lanes, or empty, while a packet waited

    // PAIRED 8-BYTE PACKETS
    int pair_leader[PORTS];        // the port whose completed words make this port send, or -1
    int pair_dest[PORTS];          // destination ID of those packets
    int pair_first_word = 2;       // the leader's first word that calls for one
    int pair_sent[PORTS];
    int pair_skipped[PORTS];       // called for while lane_rx_ready was low
    int pair_late[PORTS];          // not sent whole in the cycle that called for it
    packet pair_packet[PORTS];
    packet pair_stopped[PORTS];    // the leader's packet after a skip, whose later words go alone
    int error_ends[PORTS];         // deliveries ended with lane_tx_error

    function new(int seed, real period);
      random = new(seed);
      period_ns = period;
      model = new();
      model.reset(12'h000);
      for (int l = 0; l < PORTS; l++) begin
        rx_pattern[l] = new(PATTERN_FULL, seed * 131 + l);
        tx_pattern[l] = new(PATTERN_FULL, seed * 137 + 64 + l);
      end
      // No reset window until the first reset is asked for
      reset_first_low = -100000;
      reset_last_low = -100000;
      max_cycles = 60000;
      for (int n = 0; n < PORTS; n++)
        pair_leader[n] = -1;
    endfunction

    // FAILURES
    function void fail(string text);
      errors++;
      if (errors <= MAX_FAILURES_SHOWN)
        $display("BENCH FAIL %s", text);
    endfunction

    function void collect_failures();
      while (model.failures.size() > 0)
        fail(model.take_failure());
      for (int n = 0; n < PORTS; n++)
        if (monitors[n] != null)
          while (monitors[n].problems.size() > 0)
            fail(monitors[n].take_problem());
    endfunction

    // PORTS OF THE MODE
    function int first_lane(int n);
      return 4 * (n / 4) + (n % 4) * model.lanes_of_port(n);
    endfunction

    function bit ready_of(int n);
      return ready_prev[first_lane(n)];
    endfunction

    function void build_ports();
      for (int n = 0; n < PORTS; n++) begin
        drivers[n] = null;
        monitors[n] = null;
        gen_on[n] = 1'b0;
        if (model.port_exists(n)) begin
          drivers[n] = new(n, model.lanes_of_port(n));
          monitors[n] = new(n, model.lanes_of_port(n));
        end
      end
    endfunction

    // LANE PATTERNS
    function void set_rx_pattern(int lane, int mode, int percent);
      rx_pattern[lane].mode = mode;
      rx_pattern[lane].percent = percent;
    endfunction

    function void set_tx_pattern(int lane, int mode, int percent);
      tx_pattern[lane].mode = mode;
      tx_pattern[lane].percent = percent;
    endfunction

    function void all_rx(int mode);
      for (int l = 0; l < PORTS; l++)
        set_rx_pattern(l, mode, 100);
    endfunction

    function void all_tx(int mode);
      for (int l = 0; l < PORTS; l++)
        set_tx_pattern(l, mode, 100);
    endfunction

    function void random_tx();
      for (int l = 0; l < PORTS; l++)
        set_tx_pattern(l, PATTERN_RANDOM, random.range(30, 90));
    endfunction

    function void port_tx(int n, int mode, int percent);
      for (int k = 0; k < model.lanes_of_port(n); k++)
        set_tx_pattern(first_lane(n) + k, mode, percent);
    endfunction

    // PACKETS
    function word_t header_word(int source, int dest_id, int ftype, int prio, int link);
      return {6'(link), 2'd0, 2'(prio), 2'd0, 4'(ftype), 8'(dest_id), 8'(SOURCE_BASE + source)};
    endfunction

    function packet data_packet(int source, int dest_id, int length);
      packet p = new();
      int ftypes[7] = '{2, 5, 6, 9, 10, 11, 13};
      p.source = source;
      p.id = sequence_number;
      p.what = "packet";
      p.words.push_back(header_word(source, dest_id, ftypes[random.range(0, 6)], random.range(0, 3),
                                    random.range(0, 63)));
      for (int i = 1; i < length; i++)
        p.words.push_back(random.next());
      if (length >= 3)
        p.words[1] = {8'(SOURCE_BASE + source), 24'(sequence_number)};
      if (length >= 2) begin
        p.words[length - 1] = {16'(sequence_number), 16'h0};
        p.words[length - 1][15:0] = packet_crc(p.words);
      end
      sequence_number++;
      return p;
    endfunction

    function packet maint_packet(int source, int dest_id, int ttype, int size, int hop,
                                 word_t body[$], int link);
      packet p = new();
      p.source = source;
      p.id = sequence_number++;
      p.what = "maintenance";
      p.words.push_back(header_word(source, dest_id, 8, random.range(0, 2), link));
      p.words.push_back({4'(ttype), 4'(size), 8'(transaction_id), 8'(hop), 8'h00});
      transaction_id++;
      foreach (body[i])
        p.words.push_back(body[i]);
      p.words.push_back(32'h0);
      p.words[p.words.size() - 1][15:0] = packet_crc(p.words);
      return p;
    endfunction

    // A queue inside an element of a handle array is changed through the element's own method,
    // because the simulator applied a queue method called through the indexed handle to a copy.
    function void send(packet p);
      drivers[p.source].add(p);
    endfunction

    function void send_data(int source, int target, int length);
      send(data_packet(source, DEST_BASE + target, length));
    endfunction

    function void send_many(int source, int target, int count, int length);
      for (int i = 0; i < count; i++)
        send_data(source, target, length);
    endfunction

    function packet read_packet(int via, int offset);
      word_t body[$];
      body.push_back({8'h0, 24'(offset)});
      return maint_packet(via, SWITCH_ID, TTYPE_READ, 0, 0, body, random.range(0, 63));
    endfunction

    function void reg_read(int via, int offset);
      send(read_packet(via, offset));
    endfunction

    function void reg_write(int via, int offset, word_t data);
      word_t body[$];
      body.push_back({8'h0, 24'(offset)});
      body.push_back(data);
      send(maint_packet(via, SWITCH_ID, TTYPE_WRITE, 0, 0, body, random.range(0, 63)));
    endfunction

    function void random_body(ref word_t body[$], input int count);
      body.delete();
      for (int i = 0; i < count; i++)
        body.push_back(random.next());
    endfunction

    function bit [7:0] route_to(int target);
      return {1'b1, 2'b00, 3'(target / 4), 2'(target % 4)};
    endfunction

    function void set_route_byte(int via, int port, int dest_id, bit [7:0] value);
      if (shadow_route_port != port) begin
        reg_write(via, REG_ROUTE_PORT, 32'(port));
        shadow_route_port = port;
      end
      if (shadow_route_dest != dest_id) begin
        reg_write(via, REG_ROUTE_DEST, 32'(dest_id));
        shadow_route_dest = dest_id;
      end
      reg_write(via, REG_ROUTE_ENTRY, 32'(value));
    endfunction

    function void set_route(int via, int source, int target);
      set_route_byte(via, source, DEST_BASE + target, route_to(target));
    endfunction

    function void set_routes(int via, int sources[$], int targets[$]);
      foreach (sources[i])
        set_route(via, sources[i], targets[i]);
    endfunction

    function void read_route(int via, int port, int dest_id);
      reg_write(via, REG_ROUTE_PORT, 32'(port));
      reg_write(via, REG_ROUTE_DEST, 32'(dest_id));
      reg_read(via, REG_ROUTE_ENTRY);
      shadow_route_port = port;
      shadow_route_dest = dest_id;
    endfunction

    function void read_drop_counters(int via, int ports[$]);
      foreach (ports[i])
        reg_read(via, REG_PORT_DROPS + 4 * ports[i]);
      reg_read(via, REG_MAINT_DROPS);
    endfunction

    // GENERATORS
    function void start_generator(int source, int kind, int shortest, int longest);
      gen_on[source] = 1'b1;
      gen_kind = kind;
      gen_min[source] = shortest;
      gen_max[source] = longest;
    endfunction

    function void start_list(int sources[$], int targets[$], int shortest, int longest);
      foreach (sources[i])
        gen_targets[sources[i]] = {};
      foreach (sources[i]) begin
        int list[$] = gen_targets[sources[i]];
        list.push_back(targets[i]);
        gen_targets[sources[i]] = list;
        start_generator(sources[i], GEN_LIST, shortest, longest);
      end
    endfunction

    function void stop_generators();
      for (int n = 0; n < PORTS; n++)
        gen_on[n] = 1'b0;
    endfunction

    // Under permutation traffic every source draws the same length for its k-th packet. With
    // lengths of their own the sources drift apart, and the traffic at the crossbar becomes
    // uniform random instead of a permutation.
    function int packet_length(int source);
      rng common;
      if (gen_kind != GEN_PERMUTATION)
        return random.range(gen_min[source], gen_max[source]);
      common = new(generated[source] + 7);
      return common.range(gen_min[source], gen_max[source]);
    endfunction

    function void refill(int source);
      packet p;
      int target;
      if (!gen_on[source] || drivers[source] == null || drivers[source].queue.size() >= 2)
        return;
      case (gen_kind)
        GEN_PERMUTATION: target = 4 * permutation[(generated[source] / PERMUTATION_PACKETS) % PERMUTATIONS][source / 4];
        GEN_UNIFORM: target = 4 * random.range(0, GROUPS - 1);
        default: target = gen_targets[source][random.range(0, gen_targets[source].size() - 1)];
      endcase
      p = data_packet(source, DEST_BASE + target, packet_length(source));
      drivers[source].add(p);
      generated[source]++;
    endfunction

    function void make_permutations();
      for (int i = 0; i < PERMUTATIONS; i++) begin
        for (int g = 0; g < GROUPS; g++)
          permutation[i][g] = g;
        for (int g = GROUPS - 1; g > 0; g--) begin
          int other = random.range(0, g);
          int keep = permutation[i][g];
          permutation[i][g] = permutation[i][other];
          permutation[i][other] = keep;
        end
      end
    endfunction

    // TRANSMIT PACKING
    function void expect_packed(int n, int count);
      packing_left[n] = count;
      packing_open[n] = 1'b0;
      packing_misses[n] = 0;
    endfunction

    // Every column taken after the first one up to the start of the last packet must be full.
    // The first column is formed while ready is low, before the packets behind it have arrived.
    function void check_packing(int n, int cycle, bit valid[4], bit sop[4], bit ready);
      int lanes = monitors[n].lanes;
      int used = 0;
      int starts = 0;
      if (packing_left[n] == 0 || !ready)
        return;
      for (int k = 0; k < lanes; k++) begin
        used += valid[k];
        starts += valid[k] && sop[k];
      end
      if (!packing_open[n] && starts == 0)
        return;
      packing_left[n] -= starts;
      if (packing_left[n] <= 0)
        packing_left[n] = 0;
      if (!packing_open[n] || packing_left[n] == 0) begin
        packing_open[n] = 1'b1;
        return;
      end
      if (used < lanes) begin
        packing_misses[n]++;
        if (verbose || packing_misses[n] <= 4)
          $display("cycle %0d port %0d: column of %0d of %0d lanes while %0d packets wait", cycle, n,
                   used, lanes, packing_left[n]);
      end
    endfunction

    // QUIET
    function bit quiet();
      for (int n = 0; n < PORTS; n++) begin
        if (drivers[n] != null && !drivers[n].idle())
          return 1'b0;
        if (monitors[n] != null && monitors[n].active)
          return 1'b0;
      end
      return model.required() == 0;
    endfunction

    function void give_up(string what, int timeout);
      fail($sformatf("cycle %0d: %s did not finish within %0d cycles", cycle, what, timeout));
      model.report_missing(8);
      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null && !drivers[n].idle())
          fail($sformatf("port %0d still holds %0d packets to send, lane_rx_ready %0d",
                         n, drivers[n].queue.size() + drivers[n].busy(), ready_of(n)));
      stop_generators();
      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null)
          drivers[n].abort();
      model.make_optional();
    endfunction

    // A store-and-forward packet crosses after its last lane word is stored, one word a cycle,
    // and starts on lane_tx only once that word is written at egress. This bound takes one
    // cycle for each store, so it holds whatever the pipelines add.
    function void check_start(expected item, delivery d, int n);
      packet p = item.origin;
      int words;
      int bound;
      if (p == null || d.error || item.may_error)
        return;
      words = (p.words.size() + 3) / 4;
      if (!model.cut_through(item.source, n)) begin
        bound = p.end_cycle + 1 + (words - 1) + CROSSBAR_CYCLES + 1;
        if (verbose)
          $display("cycle %0d port %0d: store-and-forward start from port %0d, %0d words, %0d cycles after the bound",
                   d.start_cycle, n, item.source, words, d.start_cycle - bound);
        if (d.start_cycle - bound < stored_margin)
          stored_margin = d.start_cycle - bound;
        if (d.start_cycle < bound)
          fail($sformatf("cycle %0d port %0d: store-and-forward packet from port %0d (%0d lane words, last one in cycle %0d) started before cycle %0d",
                         d.start_cycle, n, item.source, p.words.size(), p.end_cycle, bound));
      end else if (cut_start_check) begin
        bound = p.start_cycle + cut_latency;
        if (last_end[n] + 1 > bound)
          bound = last_end[n] + 1;
        if (bound - d.start_cycle < cut_margin)
          cut_margin = bound - d.start_cycle;
        if (d.start_cycle > bound)
          fail($sformatf("cycle %0d port %0d: cut-through packet from port %0d (%0d lane words, first one in cycle %0d) waited past cycle %0d",
                         d.start_cycle, n, item.source, p.words.size(), p.start_cycle, bound));
      end
    endfunction

    function void clear_offsets();
      for (int n = 0; n < PORTS; n++)
        for (int k = 0; k < 4; k++)
          offset_seen[n][k] = 0;
    endfunction

    // PACKETS CUT BY RESET
    // The monitors still follow the old widths here. A packet that the reset
    // ends must have carried only its own first lane words, in order.
    function void check_cut_packets();
      for (int n = 0; n < PORTS; n++) begin
        if (monitors[n] == null || !monitors[n].active)
          continue;
        if (verbose)
          $display("cycle %0d port %0d: packet cut by the reset after %0d lane words", cycle - 1, n,
                   monitors[n].words.size());
        if (!model.starts_pending(n, monitors[n].words))
          fail($sformatf("cycle %0d port %0d: packet cut by the reset carried %0d lane words that do not start any packet sent to the port:%s",
                         cycle - 1, n, monitors[n].words.size(), model.show(monitors[n].words)));
      end
    endfunction

    // THROUGHPUT
    function void window_open();
      for (int g = 0; g < GROUPS; g++) begin
        window_rx[g] = 0;
        window_tx[g] = 0;
        window_wide_rx[g] = 0;
        window_wide_tx[g] = 0;
      end
      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null) begin
          window_rx[n / 4] -= drivers[n].words_sent;
          window_tx[n / 4] -= monitors[n].words_taken;
          window_wide_rx[n / 4] -= drivers[n].wide_words_sent;
          window_wide_tx[n / 4] -= monitors[n].wide_words_taken;
        end
      window_start = cycle;
    endfunction

    function void window_close();
      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null) begin
          window_rx[n / 4] += drivers[n].words_sent;
          window_tx[n / 4] += monitors[n].words_taken;
          window_wide_rx[n / 4] += drivers[n].wide_words_sent;
          window_wide_tx[n / 4] += monitors[n].wide_words_taken;
        end
    endfunction

    function real gbps(int words);
      return 32.0 * words / ((cycle - window_start) * period_ns);
    endfunction

    function real lowest_rate();
      real lowest = 1.0e9;
      for (int g = 0; g < GROUPS; g++) begin
        if (gbps(window_rx[g]) < lowest)
          lowest = gbps(window_rx[g]);
        if (gbps(window_tx[g]) < lowest)
          lowest = gbps(window_tx[g]);
      end
      return lowest;
    endfunction

    function real mean_egress_rate();
      real sum = 0.0;
      for (int g = 0; g < GROUPS; g++)
        sum += gbps(window_tx[g]);
      return sum / GROUPS;
    endfunction

    function void show_rates(string label);
      string line = $sformatf("%s, Gb/s in and out:", label);
      for (int g = 0; g < GROUPS; g++)
        line = {line, $sformatf(" g%0d %0.1f %0.1f", g, gbps(window_rx[g]), gbps(window_tx[g]))};
      $display("%s", line);
    endfunction

    // ONE CYCLE
    function void step(input bit [23:0] ready_now, input bit [767:0] tx_data,
                       input bit [23:0] tx_valid, input bit [23:0] tx_sop, input bit [23:0] tx_eop,
                       input bit [23:0] tx_error, input bit [135:0] serdes_tx, input bit [135:0] host_tx,
                       output bit [767:0] rx_data, output bit [23:0] rx_valid, output bit [23:0] rx_sop,
                       output bit [23:0] rx_eop, output bit [23:0] tx_ready, output bit [11:0] mode,
                       output bit reset_n, output bit [135:0] host_rx, output bit [135:0] serdes_rx);
      bit avail[PORTS];

      cycle++;

      // RESET RULES
      if (cycle >= reset_first_low + 5 && cycle <= reset_last_low + 5 + 250 && ready_now != 0)
        fail($sformatf("cycle %0d: lane_rx_ready %06h during reset or route-table clearing", cycle, ready_now));
      if ((waiting_rise || cycle == reset_first_low + 5) && cycle >= reset_first_low + 5 && tx_valid != 0)
        fail($sformatf("cycle %0d: lane_tx_valid %06h during reset", cycle, tx_valid));
      if (waiting_rise && cycle > reset_last_low + 5) begin
        bit all_up = 1'b1;
        for (int n = 0; n < PORTS; n++)
          if (drivers[n] != null) begin
            if (ready_now[first_lane(n)] && ready_rise[n] < 0)
              ready_rise[n] = cycle;
            if (ready_rise[n] < 0)
              all_up = 1'b0;
          end
        if (all_up)
          waiting_rise = 1'b0;
        else if (cycle > reset_last_low + 5 + 256 + 200) begin
          fail($sformatf("cycle %0d: lane_rx_ready has not risen on every port after reset", cycle));
          waiting_rise = 1'b0;
        end
      end

      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null)
          for (int k = 1; k < drivers[n].lanes; k++)
            if (ready_now[first_lane(n) + k] != ready_now[first_lane(n)])
              fail($sformatf("cycle %0d port %0d: lane_rx_ready differs between the lanes of the port",
                             cycle, n));

      // BRIDGE
      if (cycle > 4) begin
        if (serdes_tx != host_history[(cycle - 2) % 8])
          fail($sformatf("cycle %0d: bridge_serdes_tx is not bridge_host_rx of two cycles before", cycle));
        if (host_tx != serdes_history[(cycle - 2) % 8])
          fail($sformatf("cycle %0d: bridge_host_tx is not bridge_serdes_rx of two cycles before", cycle));
      end
      // Launched at the edge that starts cycle (cycle - back), captured at the edge that ends this one
      for (int back = 0; back < 6 && cycle > 8; back++)
        if (serdes_tx == host_history[(cycle - back) % 8]) begin
          if (back + 1 > bridge_latency[0])
            bridge_latency[0] = back + 1;
          break;
        end
      for (int back = 0; back < 6 && cycle > 8; back++)
        if (host_tx == serdes_history[(cycle - back) % 8]) begin
          if (back + 1 > bridge_latency[1])
            bridge_latency[1] = back + 1;
          break;
        end
      host_rx = {random.next(), random.next(), random.next(), random.next(), 8'(random.next())};
      serdes_rx = {random.next(), random.next(), random.next(), random.next(), 8'(random.next())};
      host_history[cycle % 8] = host_rx;
      serdes_history[cycle % 8] = serdes_rx;

      // RESET
      if (reset_request > 0) begin
        reset_first_low = cycle;
        reset_last_low = cycle + reset_request - 1;
        reset_request = 0;
        reset_started = 1'b1;
        stop_generators();
        for (int n = 0; n < PORTS; n++)
          if (drivers[n] != null)
            drivers[n].abort();
        model.make_optional();
      end
      mode = mode_request;
      reset_n = reset_started && !(cycle >= reset_first_low && cycle <= reset_last_low);
      if (cycle == reset_first_low + 5) begin
        check_cut_packets();
        model.reset(mode_request);
        build_ports();
        reset_seen = 1'b1;
        waiting_rise = 1'b1;
        shadow_route_port = 0;
        shadow_route_dest = 0;
        for (int n = 0; n < PORTS; n++)
          ready_rise[n] = -1;
      end

      // TRANSMIT
      for (int l = 0; l < PORTS; l++)
        tx_ready[l] = tx_pattern[l].next();
      for (int n = 0; n < PORTS; n++)
        if (drivers[n] != null && !tx_lanes_apart)
          for (int k = 1; k < drivers[n].lanes; k++)
            tx_ready[first_lane(n) + k] = tx_ready[first_lane(n)];

      for (int n = 0; n < PORTS; n++) begin
        word_t data[4];
        bit valid[4];
        bit sop[4];
        bit eop[4];
        bit error[4];
        int base;
        int lanes;
        if (monitors[n] == null)
          continue;
        base = first_lane(n);
        lanes = monitors[n].lanes;
        for (int k = 0; k < 4; k++) begin
          int l = base + (k < lanes ? k : 0);
          data[k] = tx_data[32 * l +: 32];
          valid[k] = k < lanes && tx_valid[l];
          sop[k] = k < lanes && tx_sop[l];
          eop[k] = k < lanes && tx_eop[l];
          error[k] = k < lanes && tx_error[l];
        end
        if (cycle >= reset_first_low + 5 && waiting_rise) begin
          monitors[n].abandon();
          continue;
        end
        check_packing(n, cycle, valid, sop, tx_ready[base]);
        monitors[n].step(cycle, data, valid, sop, eop, error, tx_ready[base]);
        while (monitors[n].finished.size() > 0) begin
          delivery d;
          expected item;
          d = monitors[n].take_finished();
          if (verbose)
            $display("cycle %0d port %0d: end of delivery, %0d words, header %08h, word 1 %08h, error %0d",
                     cycle, n, d.words.size(), d.words[0], d.words.size() > 1 ? d.words[1] : 32'h0, d.error);
          if (d.error)
            error_ends[n]++;
          item = model.deliver(d);
          // A packet ended for want of words carries its error on the first lane. Only a bad
          // packet that arrived whole ends on the lane of its own last word.
          if (d.error && d.error_lane != 0 &&
              !(item != null && item.may_error && d.words.size() == item.words.size()))
            fail($sformatf("cycle %0d port %0d: packet cut short on lane %0d, not the first lane",
                           d.end_cycle, n, d.error_lane));
          if (item != null) begin
            latency[item.source][n] = d.start_cycle - item.issue_cycle;
            if (item.origin != null)
              item.origin.delivered_cycle = d.start_cycle;
            if (item.request != null)
              item.request.delivered_cycle = d.start_cycle;
            check_start(item, d, n);
          end
          if (back_to_back[n] && last_end[n] >= 0 && d.start_cycle != last_end[n] + 1) begin
            idle_between[n]++;
            if (verbose)
              $display("cycle %0d port %0d: start %0d cycles after the end before it", d.start_cycle, n,
                       d.start_cycle - last_end[n]);
          end
          last_end[n] = d.end_cycle;
        end
      end

      // RECEIVE
      for (int l = 0; l < PORTS; l++)
        avail[l] = rx_pattern[l].next();
      rx_valid = '0;
      rx_sop = '0;
      rx_eop = '0;
      rx_data = '0;

      // An 8-byte packet goes in the cycle in which the leader's packet completes a word, so
      // this runs ahead of the drivers, on the leader's lanes of this cycle.
      for (int n = 0; n < PORTS; n++) begin
        int leader = pair_leader[n];
        bit lane_avail[4];
        packet p;
        if (leader < 0 || drivers[n] == null || drivers[leader] == null)
          continue;
        for (int k = 0; k < 4; k++)
          lane_avail[k] = k < drivers[leader].lanes && avail[first_lane(leader) + (k < drivers[leader].lanes ? k : 0)];
        if (drivers[leader].words_completed(lane_avail, pair_first_word) == 0)
          continue;
        // A skipped packet leaves this port's FIFO a word behind, so the rest of the leader's
        // packet would meet other banks.
        if (!ready_prev[first_lane(n)] || drivers[leader].current == pair_stopped[n]) begin
          pair_skipped[n]++;
          pair_stopped[n] = drivers[leader].current;
          continue;
        end
        p = data_packet(n, pair_dest[n], 2);
        p.not_before = cycle;
        drivers[n].add(p);
        pair_packet[n] = p;
        pair_sent[n]++;
      end

      for (int n = 0; n < PORTS; n++) begin
        word_t data[4];
        bit valid[4];
        bit sop[4];
        bit eop[4];
        bit lane_avail[4];
        int base;
        if (drivers[n] == null)
          continue;
        refill(n);
        base = first_lane(n);
        for (int k = 0; k < 4; k++)
          lane_avail[k] = k < drivers[n].lanes && avail[base + (k < drivers[n].lanes ? k : 0)];
        drivers[n].step(cycle, lane_avail, ready_prev[base], data, valid, sop, eop);
        if (pair_packet[n] != null) begin
          if (pair_packet[n].end_cycle != cycle || pair_packet[n].start_cycle != cycle)
            pair_late[n]++;
          pair_packet[n] = null;
        end
        for (int k = 0; k < drivers[n].lanes; k++) begin
          rx_data[32 * (base + k) +: 32] = data[k];
          rx_valid[base + k] = valid[k];
          rx_sop[base + k] = sop[k];
          rx_eop[base + k] = eop[k];
        end
        while (drivers[n].started.size() > 0) begin
          packet p;
          p = drivers[n].take_started();
          if (verbose)
            $display("cycle %0d port %0d: start of %s, %0d words, header %08h, word 1 %08h, %0d queued", cycle, n,
                     p.what, p.words.size(), p.words[0], p.words.size() > 1 ? p.words[1] : 32'h0, drivers[n].queue.size());
          model.ingress(p, cycle);
          if (p.words.size() == 2)
            offset_seen[n][p.start_lane]++;
        end
      end
      ready_prev = ready_now;

      collect_failures();
      if (cycle > max_cycles && !timed_out) begin
        fail($sformatf("cycle %0d: watchdog, the run did not finish", cycle));
        timed_out = 1'b1;
      end
    endfunction
  endclass

endpackage
