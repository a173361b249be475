module switch_tb;

  import switch_tb_pkg::*;
  import switch_model_pkg::*;
  import switch_env_pkg::*;

  // PARTITION LATENCIES
  // The crossbar figure is the lane-to-lane latency less these two, which the interface states
  // for a 4x packet whose second word follows its first at once.
  localparam int INGRESS_CYCLES = 10;
  localparam int EGRESS_CYCLES = 6;
  localparam int XBAR_CYCLES = 4;

  // LINE RATE
  // A 4% transmit deficit leaves about 1,850 lane words behind in this window, where the words
  // in flight through a core that keeps up vary by a few hundred.
  localparam int LINE_RATE_CYCLES = 16000;

  // Words of FIFO that a packet of MAX_WORDS lane words fills
  localparam int PACKET_WORDS = (MAX_WORDS + 3) / 4;

  // SHORT PACKETS
  // Four 1x ports started together meet a bank conflict that lasts only at some skews of their
  // FIFOs and lengths, so the run repeats the start with new lengths.
  localparam int SHORT_ROUNDS = 60;
  localparam int SHORT_PACKETS_1X = 40;

  // CUT-THROUGH BETWEEN 2X PORTS
  // A packet loses a word to a bank conflict only at some lane phases, so every group runs
  // one packet a round with new phases.
  localparam int CUT_ROUNDS = 60;
  localparam int CUT_SHORTEST = 24;
  localparam int CUT_DEST = 8'h31;
  localparam int BESIDE_DEST = 8'h32;

  // BURSTS OF BAD PACKETS
  localparam int BURST_PHASES = 8;
  localparam int BURST_PACKETS = 32;      // a port's packets in one burst
  localparam int BURST_SINGLE = 0;        // every lane word a whole packet
  localparam int BURST_MIXED = 1;         // single lane words and packets of 2 to 6, some ended by a start
  localparam int BURST_ALTERNATE = 2;     // 4 lane words without an end, then a single lane word

  // CLOCK
  logic clk = 1'b0;
  real period_ns = 0.94117;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n;
  logic [767:0] lane_rx_data;
  logic [23:0]  lane_rx_valid;
  logic [23:0]  lane_rx_sop;
  logic [23:0]  lane_rx_eop;
  logic [23:0]  lane_rx_ready;
  logic [767:0] lane_tx_data;
  logic [23:0]  lane_tx_valid;
  logic [23:0]  lane_tx_sop;
  logic [23:0]  lane_tx_eop;
  logic [23:0]  lane_tx_error;
  logic [23:0]  lane_tx_ready;
  logic [11:0]  lane_mode;
  logic [135:0] bridge_host_rx;
  logic [135:0] bridge_serdes_tx;
  logic [135:0] bridge_serdes_rx;
  logic [135:0] bridge_host_tx;
  logic         scan_en;
  logic [55:0]  scan_in;
  logic [55:0]  scan_out;

  rio_switch dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_rx_data     (lane_rx_data),
    .lane_rx_valid    (lane_rx_valid),
    .lane_rx_sop      (lane_rx_sop),
    .lane_rx_eop      (lane_rx_eop),
    .lane_rx_ready    (lane_rx_ready),
    .lane_tx_data     (lane_tx_data),
    .lane_tx_valid    (lane_tx_valid),
    .lane_tx_sop      (lane_tx_sop),
    .lane_tx_eop      (lane_tx_eop),
    .lane_tx_error    (lane_tx_error),
    .lane_tx_ready    (lane_tx_ready),
    .lane_mode        (lane_mode),
    .bridge_host_rx   (bridge_host_rx),
    .bridge_serdes_tx (bridge_serdes_tx),
    .bridge_serdes_rx (bridge_serdes_rx),
    .bridge_host_tx   (bridge_host_tx),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  switch_env env;
  string test_name;
  int seed;

  // ONE CYCLE
  // Outputs are read and inputs driven at the falling edge, so both are settled at the rising edge.
  always @(negedge clk) begin
    bit [767:0] rx_data;
    bit [23:0] rx_valid;
    bit [23:0] rx_sop;
    bit [23:0] rx_eop;
    bit [23:0] tx_ready;
    bit [11:0] mode;
    bit reset_n;
    bit [135:0] host_rx;
    bit [135:0] serdes_rx;

    if (env != null) begin
      if (env.reset_seen) begin
        if ($isunknown(lane_rx_ready) || $isunknown(lane_tx_valid) || $isunknown(lane_tx_sop) ||
            $isunknown(lane_tx_eop) || $isunknown(lane_tx_error))
          env.fail($sformatf("cycle %0d: a control output is unknown", env.cycle + 1));
        for (int l = 0; l < 24; l++)
          if (lane_tx_valid[l] === 1'b1 && $isunknown(lane_tx_data[32 * l +: 32]))
            env.fail($sformatf("cycle %0d lane %0d: transmit data unknown while valid", env.cycle + 1, l));
      end
      if (env.cycle > 4 && ($isunknown(bridge_serdes_tx) || $isunknown(bridge_host_tx)))
        env.fail($sformatf("cycle %0d: a bridge output is unknown", env.cycle + 1));

      env.step(lane_rx_ready, lane_tx_data, lane_tx_valid, lane_tx_sop, lane_tx_eop, lane_tx_error,
               bridge_serdes_tx, bridge_host_tx, rx_data, rx_valid, rx_sop, rx_eop, tx_ready, mode,
               reset_n, host_rx, serdes_rx);
      lane_rx_data <= rx_data;
      lane_rx_valid <= rx_valid;
      lane_rx_sop <= rx_sop;
      lane_rx_eop <= rx_eop;
      lane_tx_ready <= tx_ready;
      lane_mode <= mode;
      rst_n <= reset_n;
      bridge_host_rx <= host_rx;
      bridge_serdes_rx <= serdes_rx;
      if (env.timed_out)
        finish_run();
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int timeout, string what);
    int waited = 0;
    while (!env.quiet() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!env.quiet()) begin
      env.give_up(what, timeout);
      wait_cycles(150);
    end else begin
      // Late ends of bad cut-through packets, then an empty core, which holds no port back
      wait_cycles(110);
      check_ready_high(40, what);
    end
    env.model.clear_optional();
  endtask

  task automatic check_ready_high(int cycles, string what);
    bit low[PORTS];
    repeat (cycles) begin
      @(posedge clk);
      for (int n = 0; n < PORTS; n++)
        if (env.drivers[n] != null && !env.ready_of(n) && !low[n]) begin
          env.fail($sformatf("cycle %0d: port %0d holds lane_rx_ready low with the core empty, after %s",
                             env.cycle, n, what));
          low[n] = 1'b1;
        end
    end
  endtask

  task automatic wait_between(int source, int target, int timeout, string what);
    int waited = 0;
    while ((!env.drivers[source].idle() || env.model.required_between(source, target) > 0) &&
           waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (env.model.required_between(source, target) > 0)
      env.fail($sformatf("cycle %0d: %s from port %0d to port %0d not delivered within %0d cycles",
                         env.cycle, what, source, target, timeout));
  endtask

  task automatic wait_ready_low(int port, int timeout);
    int waited = 0;
    while (env.ready_of(port) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (env.ready_of(port))
      env.fail($sformatf("cycle %0d: port %0d kept lane_rx_ready high behind a stopped egress port",
                         env.cycle, port));
  endtask

  // GROUP ROTATION
  // A run can move its whole arrangement up by some groups. Without it u_lg0 and u_lg3 would be
  // 4x in every run and never show their narrow widths.
  int rotation;

  function automatic int at(int port);
    return (port + 4 * rotation) % PORTS;
  endfunction

  function automatic void move_ports(ref int list[$]);
    foreach (list[i])
      list[i] = at(list[i]);
  endfunction

  function automatic bit [11:0] moved_mode(bit [11:0] mode);
    bit [11:0] result;
    for (int g = 0; g < GROUPS; g++)
      result[2 * ((g + rotation) % GROUPS) +: 2] = mode[2 * g +: 2];
    return result;
  endfunction

  // RESET AND START
  task automatic reset_core(int cycles, bit [11:0] mode);
    env.mode_request = mode;
    wait_cycles(2);
    pulse_reset(cycles);
  endtask

  // A lane_mode asked for just before this goes out in the cycle in which rst_n falls.
  task automatic pulse_reset(int cycles);
    int first;
    env.reset_request = cycles;
    wait_cycles(1);
    if (env.verbose)
      $display("cycle %0d: rst_n low from cycle %0d for %0d cycles, lane_mode %03h", env.cycle,
               env.reset_first_low, cycles, env.mode_request);
    first = env.reset_first_low;
    while (env.cycle < first + 6)
      @(posedge clk);
  endtask

  task automatic wait_ready_all();
    while (env.waiting_rise)
      @(posedge clk);
  endtask

  task automatic start_switch(bit [11:0] mode);
    env.all_rx(PATTERN_FULL);
    env.all_tx(PATTERN_FULL);
    reset_core(8, mode);
    wait_ready_all();
  endtask

  task automatic program_routes(int sources[$], int targets[$]);
    if (env.verbose)
      $display("cycle %0d: %0d routes to program", env.cycle, sources.size());
    env.set_routes(0, sources, targets);
    wait_quiet(200 * sources.size() + 500, "route programming");
  endtask

  task automatic check_drop_counters(int ports[$]);
    env.read_drop_counters(0, ports);
    wait_quiet(100 * ports.size() + 500, "drop counter reads");
  endtask

  task automatic measure(int cycles, string label);
    env.window_open();
    wait_cycles(cycles);
    env.window_close();
    env.show_rates(label);
  endtask

  // Bank conflicts cost at most one cycle in eight, so a saturated group moves at least 7/8 of
  // a 128-bit word a cycle in each direction.
  task automatic check_word_rate(string what);
    int cycles = env.cycle - env.window_start;
    for (int g = 0; g < GROUPS; g++) begin
      if (env.verbose)
        $display("group %0d: %0.3f words a cycle in, %0.3f out", g, real'(env.window_wide_rx[g]) / cycles,
                 real'(env.window_wide_tx[g]) / cycles);
      if (8 * env.window_wide_rx[g] < 7 * cycles || 8 * env.window_wide_tx[g] < 7 * cycles)
        env.fail($sformatf("group %0d under %s: %0d words in and %0d out in %0d cycles, below 7/8 of a word a cycle",
                           g, what, env.window_wide_rx[g], env.window_wide_tx[g], cycles));
    end
  endtask

  // Responses that wait at a port leave one behind another once its link takes words again.
  task automatic check_back_to_back(int ports[$], int count);
    foreach (ports[i])
      env.port_tx(ports[i], PATTERN_LOW, 0);
    foreach (ports[i])
      for (int k = 0; k < count; k++)
        env.reg_read(ports[i], k % 2 == 0 ? REG_DEVICE_IDENTITY : REG_PORT_INFO);
    wait_cycles(60 * count * ports.size() + 200);
    foreach (ports[i]) begin
      env.last_end[ports[i]] = -1;
      env.idle_between[ports[i]] = 0;
      env.back_to_back[ports[i]] = 1'b1;
      env.port_tx(ports[i], PATTERN_FULL, 100);
    end
    wait_quiet(1000, "responses that waited");
    foreach (ports[i]) begin
      env.back_to_back[ports[i]] = 1'b0;
      if (env.idle_between[ports[i]] > 0)
        env.fail($sformatf("port %0d: %0d of %0d waiting responses left a column free before them",
                           ports[i], env.idle_between[ports[i]], count - 1));
    end
  endtask

  task automatic block_port(int target, int filler, int count);
    env.port_tx(target, PATTERN_LOW, 0);
    env.send_many(filler, target, count, MAX_WORDS);
    wait_cycles(500);
  endtask

  // Each target's link stops and a filler fills its egress FIFO, so that the largest packets
  // that a source then sends to it stay in the source's own FIFO. Ready must fall before that
  // FIFO overflows, and not before the port holds half the packets that its descriptors allow,
  // because ready keeps room for only a few cycles of starts. Then every packet must arrive.
  task automatic fill_stopped(int sources[$], int fillers[$], int targets[$], string what);
    packet sent[$];
    int longest = 0;

    foreach (targets[i]) begin
      int filled = 128 * env.model.lanes_of_port(targets[i]) / PACKET_WORDS + 2;
      env.port_tx(targets[i], PATTERN_LOW, 0);
      env.send_many(fillers[i], targets[i], filled, MAX_WORDS);
      longest += filled;
    end
    foreach (fillers[i])
      while (!env.drivers[fillers[i]].idle())
        @(posedge clk);
    wait_cycles(MAX_WORDS + 20);

    foreach (sources[i]) begin
      int lanes = env.model.lanes_of_port(sources[i]);
      int room = 256 * lanes / PACKET_WORDS;
      int descriptors = 8 * lanes;
      int started = 0;
      for (int k = 0; k < room + 4; k++) begin
        packet p = env.data_packet(sources[i], DEST_BASE + targets[i], MAX_WORDS);
        env.send(p);
        sent.push_back(p);
      end
      longest += room + 4;
      wait_ready_low(sources[i], (room + 2) * ((MAX_WORDS + lanes - 1) / lanes));
      foreach (sent[k])
        if (sent[k].source == sources[i] && sent[k].start_cycle >= 0)
          started++;
      if (env.verbose)
        $display("cycle %0d port %0d: %0d packets started before lane_rx_ready fell", env.cycle, sources[i], started);
      if (started > room + 1)
        env.fail($sformatf("cycle %0d port %0d: %0d largest packets started behind a full egress FIFO, more than the %0d that its ingress FIFO holds",
                           env.cycle, sources[i], started, room));
      else if (started < descriptors / 2)
        env.fail($sformatf("cycle %0d port %0d: lane_rx_ready fell after %0d largest packets, with %0d descriptors and room for %0d",
                           env.cycle, sources[i], started, descriptors, room));
    end

    foreach (targets[i])
      env.port_tx(targets[i], PATTERN_FULL, 100);
    wait_quiet(longest * MAX_WORDS + 1000, what);
  endtask

  // TESTS

  // All groups 4x, destinations a permutation that changes every few packets.
  task automatic test_workload();
    int ports[$] = '{0, 4, 8, 12, 16, 20};
    int sources[$];
    int targets[$];
    int next_group[$];
    real lowest;
    real uniform;
    real shortest;

    start_switch(12'h000);
    foreach (ports[i])
      foreach (ports[j]) begin
        sources.push_back(ports[i]);
        targets.push_back(ports[j]);
      end
    program_routes(sources, targets);
    env.make_permutations();

    // Permutation traffic
    foreach (ports[i])
      env.start_generator(ports[i], GEN_PERMUTATION, 4, MAX_WORDS);
    wait_cycles(300);
    measure(2500, "permutation");
    lowest = env.lowest_rate();
    check_word_rate("permutation traffic");

    env.stop_generators();
    wait_quiet(3000, "permutation traffic");

    // Uniform random traffic
    foreach (ports[i])
      env.start_generator(ports[i], GEN_UNIFORM, 4, MAX_WORDS);
    wait_cycles(300);
    measure(2000, "uniform random");
    uniform = env.mean_egress_rate();

    env.stop_generators();
    wait_quiet(3000, "uniform random traffic");

    // Shortest packets, each group to the next one
    foreach (ports[i])
      next_group.push_back(ports[(i + 1) % ports.size()]);
    env.start_list(ports, next_group, 2, 2);
    wait_cycles(200);
    measure(1500, "8-byte packets");
    shortest = env.lowest_rate();

    env.stop_generators();
    wait_quiet(3000, "8-byte packets");
    check_drop_counters(ports);

    $display("FIGURE lane_group_gbps %0.2f", lowest);
    $display("FIGURE uniform_random_gbps %0.2f", uniform);
    $display("FIGURE short_packet_gbps %0.2f", shortest);
  endtask

  // Every port offered exactly the PCS rate and sent at it, each group to the next one.
  task automatic rate_4x();
    int sources[$] = '{0, 4, 8, 12, 16, 20};
    int targets[$] = '{4, 8, 12, 16, 20, 0};
    int stalls[PORTS];
    int packed_starts;
    real lowest;

    // All groups are 4x: cut-through packets from 2x and 1x ports that share a crossbar
    // output are held to their ingress rate, below the PCS rate of the group.
    start_switch(12'h000);
    program_routes(sources, targets);

    env.all_rx(PATTERN_RATE);
    env.all_tx(PATTERN_RATE);
    env.start_list(sources, targets, 4, MAX_WORDS);
    wait_cycles(300);
    foreach (sources[i])
      stalls[sources[i]] = env.drivers[sources[i]].ready_stalls;
    packed_starts = 0;
    foreach (sources[i])
      packed_starts -= env.monitors[sources[i]].packed_starts;
    measure(LINE_RATE_CYCLES, "line rate");

    // Delivered against offered
    lowest = 1.0e9;
    for (int g = 0; g < GROUPS; g++) begin
      if (env.window_tx[g] < env.window_rx[g] - env.window_rx[g] / 100)
        env.fail($sformatf("group %0d: %0d lane words sent on lane_tx against %0d received at the PCS rate in %0d cycles",
                           g, env.window_tx[g], env.window_rx[g], LINE_RATE_CYCLES));
      if (env.gbps(env.window_tx[g]) < lowest)
        lowest = env.gbps(env.window_tx[g]);
    end
    foreach (sources[i])
      if (env.drivers[sources[i]].ready_stalls != stalls[sources[i]])
        env.fail($sformatf("port %0d: lane_rx_ready held back starts in %0d cycles at the PCS rate",
                           sources[i], env.drivers[sources[i]].ready_stalls - stalls[sources[i]]));
    foreach (sources[i])
      packed_starts += env.monitors[sources[i]].packed_starts;
    $display("packets started above the first lane of a column: %0d", packed_starts);

    // Drain at the PCS rate, because a transmit link faster than the receive link may cut a
    // cut-through packet short.
    env.stop_generators();
    wait_quiet(3000, "line-rate traffic");
    env.all_tx(PATTERN_FULL);
    env.all_rx(PATTERN_FULL);
    check_drop_counters(sources);
    $display("FIGURE line_rate_gbps %0.2f", lowest);
  endtask

  // Every group 2x. Port 4g+1 sends one cut-through packet a round to port 4h (h = g+1), with
  // its lanes and port 4h's lane_tx_ready at the PCS rate. In each cycle in which that packet
  // completes a word from its third on, port 4g sends an 8-byte packet to port 4h+1. Word n
  // of port p goes to bank (n + p) mod 4, so port 4g first sends as many 8-byte packets as
  // put each of these words in the bank of the long packet's word of the same cycle.
  task automatic cut_through_2x();
    int ports[$];
    int errors_before[GROUPS];
    int stalls_before[GROUPS];
    int sent = 0;
    int cut = 0;
    int beside = 0;
    int skipped = 0;
    int late = 0;
    int stalls = 0;

    start_switch(12'h555);
    for (int g = 0; g < GROUPS; g++)
      env.set_route_byte(0, 4 * g + 1, CUT_DEST, env.route_to(4 * ((g + 1) % GROUPS)));
    for (int g = 0; g < GROUPS; g++)
      env.set_route_byte(0, 4 * g, BESIDE_DEST, env.route_to(4 * ((g + 1) % GROUPS) + 1));
    wait_quiet(200 * 2 * GROUPS + 500, "route programming");

    for (int g = 0; g < GROUPS; g++) begin
      errors_before[g] = env.error_ends[4 * ((g + 1) % GROUPS)];
      stalls_before[g] = env.drivers[4 * g + 1].ready_stalls;
      env.pair_leader[4 * g] = 4 * g + 1;
      env.pair_dest[4 * g] = BESIDE_DEST;
      env.pair_sent[4 * g] = 0;
      env.pair_skipped[4 * g] = 0;
      env.pair_late[4 * g] = 0;
    end

    for (int round = 0; round < CUT_ROUNDS; round++) begin
      int waited = 0;
      while (!env.quiet() && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (!env.quiet()) begin
        env.give_up($sformatf("round %0d of cut-through packets between 2x ports", round), 1000);
        break;
      end

      for (int g = 0; g < GROUPS; g++) begin
        int words_ahead;
        packet p;
        pcs_lanes(4 * g + 2, 2);
        pcs_transmit(4 * ((g + 1) % GROUPS));

        // Port 4g's FIFO one word ahead of port 4g+1's at the long packet's third word
        words_ahead = (env.drivers[4 * g + 1].wide_words_sent + 3 - env.drivers[4 * g].wide_words_sent) % 4;
        if (words_ahead < 0)
          words_ahead += 4;
        for (int i = 0; i < words_ahead; i++)
          env.send(env.data_packet(4 * g, BESIDE_DEST, 2));

        p = env.data_packet(4 * g + 1, CUT_DEST, env.random.range(CUT_SHORTEST, MAX_WORDS));
        p.what = $sformatf("cut-through packet %0d", p.id);
        p.not_before = env.cycle + 4;
        env.send(p);
        sent++;
      end
    end

    for (int g = 0; g < GROUPS; g++)
      env.pair_leader[4 * g] = -1;
    wait_quiet(2000, "cut-through packets between 2x ports");
    env.all_tx(PATTERN_FULL);
    env.all_rx(PATTERN_FULL);

    for (int g = 0; g < GROUPS; g++) begin
      cut += env.error_ends[4 * ((g + 1) % GROUPS)] - errors_before[g];
      stalls += env.drivers[4 * g + 1].ready_stalls - stalls_before[g];
      beside += env.pair_sent[4 * g];
      skipped += env.pair_skipped[4 * g];
      late += env.pair_late[4 * g];
    end
    $display("cut-through packets between 2x ports: %0d sent, %0d ended with lane_tx_error, %0d cycles with a start held back",
             sent, cut, stalls);
    $display("8-byte packets in the bank of a word: %0d sent, %0d not sent for a low lane_rx_ready",
             beside, skipped);
    if (late > 0)
      env.fail($sformatf("%0d 8-byte packets beside cut-through packets were not sent whole in the cycle of their word",
                         late));
    for (int n = 0; n < 4 * GROUPS; n++)
      if (n % 4 < 2)
        ports.push_back(n);
    check_drop_counters(ports);
  endtask

  // +part=rate or cut_2x runs one part alone.
  task automatic test_line_rate();
    string part = "all";

    void'($value$plusargs("part=%s", part));
    if (!(part inside {"all", "rate", "cut_2x"}))
      env.fail($sformatf("unknown part %s", part));
    if (part == "all" || part == "rate")
      rate_4x();
    if (part == "all" || part == "cut_2x")
      cut_through_2x();
  endtask

  // One packet at a time between every pair of groups.
  task automatic test_latency();
    int ports[$] = '{0, 4, 8, 12, 16, 20};
    int chain_sources[$] = '{12, 0, 20};
    int chain_targets[$] = '{0, 20, 4};
    int sources[$];
    int targets[$];
    int reference;

    start_switch(12'h000);
    foreach (ports[i])
      foreach (ports[j]) begin
        sources.push_back(ports[i]);
        targets.push_back(ports[j]);
      end
    program_routes(sources, targets);

    foreach (ports[i])
      foreach (ports[j]) begin
        env.latency[ports[i]][ports[j]] = -1;
        env.send_data(ports[i], ports[j], 8);
        wait_between(ports[i], ports[j], 200, "latency packet");
        wait_cycles(10);
      end

    reference = env.latency[12][8];
    if (reference < 0)
      env.fail("no latency measured from u_lg3 to u_lg2");
    else if (reference != INGRESS_CYCLES + XBAR_CYCLES + EGRESS_CYCLES)
      env.fail($sformatf("lane-to-lane latency from u_lg3 to u_lg2 is %0d cycles where the interface states %0d",
                         reference, INGRESS_CYCLES + XBAR_CYCLES + EGRESS_CYCLES));
    foreach (ports[i])
      foreach (ports[j])
        if (env.latency[ports[i]][ports[j]] != reference)
          env.fail($sformatf("lane-to-lane latency from port %0d to port %0d is %0d cycles, from u_lg3 to u_lg2 %0d",
                             ports[i], ports[j], env.latency[ports[i]][ports[j]], reference));

    // A long cut-through packet starts as early as a short one
    env.latency[12][8] = -1;
    env.send_data(12, 8, MAX_WORDS);
    wait_between(12, 8, 300, "long latency packet");
    if (env.latency[12][8] != reference)
      env.fail($sformatf("lane-to-lane latency of a %0d-word packet from u_lg3 to u_lg2 is %0d cycles, of an 8-word one %0d",
                         MAX_WORDS, env.latency[12][8], reference));
    wait_quiet(500, "latency traffic");

    // Cut-through packets one behind another, with every gap up to the pipeline's length
    env.cut_latency = reference;
    env.cut_start_check = 1'b1;
    foreach (chain_sources[i]) begin
      for (int gap = 0; gap < 16; gap++) begin
        packet p = env.data_packet(chain_sources[i], DEST_BASE + chain_targets[i], 30 + gap % 3);
        p.gap_before = gap;
        env.send(p);
      end
      wait_between(chain_sources[i], chain_targets[i], 2000, "packets one behind another");
    end
    env.cut_start_check = 1'b0;
    $display("least margin of a cut-through start: %0d cycles", env.cut_margin);

    if (env.bridge_latency[0] == 0 || env.bridge_latency[1] == 0)
      env.fail("a bridge direction never showed its input at its output");
    $display("lane-to-lane latency from u_lg3 to u_lg2: %0d cycles", reference);
    $display("bridge latency south-going %0d, north-going %0d cycles", env.bridge_latency[0],
             env.bridge_latency[1]);
    $display("FIGURE xbar_latency_cycles %0d", reference - INGRESS_CYCLES - EGRESS_CYCLES);
    $display("FIGURE bridge_latency_cycles %0d",
             env.bridge_latency[0] > env.bridge_latency[1] ? env.bridge_latency[0] : env.bridge_latency[1]);
  endtask

  // 4x, 2x and 1x groups together, cut-through and store-and-forward in both directions.
  task automatic test_mixed();
    int active[$] = '{0, 12, 4, 5, 16, 17, 8, 9, 10, 11, 20, 21, 22, 23};
    int sources[$] = '{0, 0, 0, 12, 12, 12, 4, 4, 4, 5, 5, 5, 16, 16, 16, 17, 17, 17,
                       8, 8, 8, 9, 9, 9, 10, 10, 10, 11, 11, 11, 20, 20, 20, 21, 21, 21,
                       22, 22, 22, 23, 23, 23};
    int targets[$] = '{9, 17, 12, 21, 4, 0, 0, 16, 10, 12, 22, 5, 0, 8, 17, 12, 23, 4,
                       0, 4, 20, 12, 16, 21, 0, 5, 22, 12, 17, 23, 0, 4, 8, 12, 16, 9,
                       0, 5, 10, 12, 17, 11};
    int narrow_sources[$] = '{8, 9, 10, 11};
    int narrow_targets[$] = '{20, 21, 22, 23};
    int stored_sources[$] = '{9, 5, 21, 4, 8, 20, 9};
    int stored_targets[$] = '{12, 12, 12, 0, 4, 4, 16};
    real narrow;

    // Moved up by one group, so u_lg0 takes the code 3, which reads as 1x.
    rotation = 1;
    move_ports(active);
    move_ports(sources);
    move_ports(targets);
    move_ports(narrow_sources);
    move_ports(narrow_targets);
    move_ports(stored_sources);
    move_ports(stored_targets);
    start_switch(moved_mode(12'hD24));
    program_routes(sources, targets);

    env.all_tx(PATTERN_RATE);
    env.start_list(sources, targets, 2, MAX_WORDS);
    wait_cycles(2500);
    env.stop_generators();
    wait_quiet(4000, "mixed-width traffic");

    // The longest stored packets one at a time, narrow ports into wider ones
    env.all_tx(PATTERN_FULL);
    foreach (stored_sources[i]) begin
      env.send_data(stored_sources[i], stored_targets[i], MAX_WORDS);
      wait_between(stored_sources[i], stored_targets[i], 400, "stored packet");
    end

    // Four 1x ports into the four 1x ports of another group
    env.start_list(narrow_sources, narrow_targets, MAX_WORDS, MAX_WORDS);
    wait_cycles(300);
    measure(1500, "1x cut-through");
    narrow = env.gbps(env.window_tx[at(20) / 4]);
    env.stop_generators();
    wait_quiet(3000, "1x traffic");
    check_drop_counters(active);
    $display("FIGURE narrow_port_gbps %0.2f", narrow);
  endtask

  // Registers, route programming, forwarding, the hold, every drop case and the time to live.
  task automatic test_maintenance();
    int ports[$] = '{0, 4, 5, 6, 7, 8, 9, 12, 16, 20, 21, 22, 23};
    int offsets[$] = '{REG_DEVICE_IDENTITY, REG_FEATURES, REG_PORT_INFO, REG_DEST_LIMIT,
                       REG_COMPONENT_TAG, REG_ROUTE_PORT, REG_ROUTE_DEST, REG_ROUTE_ENTRY,
                       REG_GROUP_WIDTH, REG_TIME_TO_LIVE, REG_MAINT_DROPS, REG_PORT_DROPS,
                       REG_PORT_DROPS + 4 * 23, REG_PORT_DROPS + 4 * 24, 24'h000100, 24'h000004};
    int sources[$] = '{12, 12, 12, 12, 5, 16, 16, 9};
    int targets[$] = '{4, 16, 9, 20, 0, 20, 12, 12};
    word_t body[$];
    packet p;
    int drops_before;

    start_switch(12'h818);

    // Reads from ports of every width
    foreach (offsets[i])
      env.reg_read(0, offsets[i]);
    env.reg_read(5, REG_PORT_INFO);
    env.reg_read(9, REG_PORT_INFO);
    env.reg_read(22, REG_DEVICE_IDENTITY);
    wait_quiet(3000, "register reads");

    // Writes from a 1x port, read back from the 4x port
    env.reg_write(5, REG_COMPONENT_TAG, 32'h5A5A_C3C3);
    env.reg_write(5, REG_DEVICE_IDENTITY, 32'h1234_5678);
    env.reg_write(5, 24'h000200, 32'hFFFF_FFFF);
    env.reg_write(5, REG_GROUP_WIDTH, 32'h0000_0FFF);
    env.reg_write(5, REG_TIME_TO_LIVE, 32'h0000_0123);
    env.reg_write(5, REG_ROUTE_PORT, 32'd17);
    env.reg_write(5, REG_ROUTE_DEST, 32'h0000_00A5);
    wait_quiet(2000, "register writes");
    foreach (offsets[i])
      env.reg_read(0, offsets[i]);
    env.reg_write(0, REG_TIME_TO_LIVE, 32'h0000_0400);
    env.reg_write(0, REG_ROUTE_PORT, 32'd0);
    env.reg_write(0, REG_ROUTE_DEST, 32'd0);
    wait_quiet(3000, "register read back");
    env.shadow_route_port = 0;
    env.shadow_route_dest = 0;

    // Route programming and read back
    env.set_routes(0, sources, targets);
    env.read_route(0, 12, DEST_BASE + 9);
    env.read_route(0, 12, DEST_BASE + 13);
    wait_quiet(4000, "route programming");

    // Two ports' bytes of one entry, then every port of the group
    env.set_route_byte(0, 4, 8'h33, env.route_to(16));
    env.set_route_byte(0, 6, 8'h33, env.route_to(0));
    for (int k = 4; k < 8; k++)
      env.read_route(0, k, 8'h33);
    wait_quiet(2000, "one entry: writes");
    for (int k = 4; k < 8; k++)
      env.send(env.data_packet(k, 8'h33, 12));
    wait_quiet(1000, "one entry: traffic");
    env.set_route_byte(0, 5, 8'h33, env.route_to(12));
    env.set_route_byte(0, 7, 8'h33, env.route_to(9));
    for (int k = 4; k < 8; k++)
      env.read_route(0, k, 8'h33);
    wait_quiet(2000, "one entry: rewrites");
    for (int k = 4; k < 8; k++)
      env.send(env.data_packet(k, 8'h33, 7));
    wait_quiet(1000, "one entry: traffic");

    // A single lane word and an over-length packet on 1x ports
    env.send(env.data_packet(6, 8'h33, 1));
    env.send(env.data_packet(6, 8'h33, 8));
    env.send_data(5, 0, 75);
    env.send_data(5, 0, 8);
    wait_quiet(1000, "errors on 1x ports");

    // Every byte of one entry in every group, each bit written both ways and read back
    for (int pass = 0; pass < 4; pass++)
      for (int n = 0; n < PORTS; n++) begin
        bit [7:0] value = (n / 4 + n + pass) % 2 == 0 ? 8'h9F : 8'h80;
        if (pass >= 2)
          value = value ^ 8'h60;
        env.set_route_byte(0, n, 8'h3A, value);
        env.reg_read(0, REG_ROUTE_ENTRY);
      end
    wait_quiet(12000, "route bytes of every port");

    // Forwards with the hop count decremented
    body = '{32'h0001_0000};
    env.send(env.maint_packet(12, DEST_BASE + 16, TTYPE_READ, 0, 1, body, 0));
    env.random_body(body, 10);
    env.send(env.maint_packet(12, DEST_BASE + 9, TTYPE_PORT_WRITE, 0, 3, body, 0));
    body = '{32'h0000_006C, 32'hDEAD_BEEF};
    env.send(env.maint_packet(5, DEST_BASE + 0, TTYPE_WRITE, 0, 1, body, 0));
    body.delete();
    env.send(env.maint_packet(16, DEST_BASE + 20, TTYPE_WRITE_RESPONSE, 0, 200, body, 0));
    env.random_body(body, 18);
    env.send(env.maint_packet(16, DEST_BASE + 12, TTYPE_PORT_WRITE, 0, 1, body, 0));
    wait_quiet(2000, "maintenance forwards");

    // Hold: a forward, then ordinary packets and a request from the same port
    body = '{32'h0000_0010};
    env.send(env.maint_packet(12, DEST_BASE + 16, TTYPE_READ, 0, 1, body, 0));
    env.send_data(12, 16, 3);
    env.send_data(12, 16, 40);
    env.send_data(12, 16, 9);
    env.reg_read(12, REG_PORT_INFO);
    env.send_data(12, 16, 20);
    body = '{32'h0000_0014, 32'h0};
    env.send(env.maint_packet(5, DEST_BASE + 0, TTYPE_WRITE, 0, 2, body, 0));
    env.send_data(5, 0, 30);
    wait_quiet(2000, "maintenance hold");

    // Drop cases, each followed by an ordinary packet from the same port
    env.set_route_byte(0, 12, 8'h36, 8'h98);
    env.set_route_byte(0, 12, 8'h37, 8'h9C);
    env.set_route_byte(0, 12, 8'h38, 8'h82);
    wait_quiet(2000, "drop case routes");
    drops_before = env.model.maint_drops;
    body = '{32'h0};
    env.send(env.maint_packet(12, 8'h77, TTYPE_READ, 0, 1, body, 0));
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, 8'h36, TTYPE_READ, 0, 1, body, 0));
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, 8'h37, TTYPE_READ, 0, 1, body, 0));
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, 8'h38, TTYPE_READ, 0, 1, body, 0));
    env.send_data(12, 16, 6);
    body = '{32'h1, 32'h2, 32'h3};
    env.send(env.maint_packet(12, SWITCH_ID, TTYPE_PORT_WRITE, 0, 0, body, 0));
    env.send_data(12, 16, 6);
    env.random_body(body, 19);
    env.send(env.maint_packet(12, SWITCH_ID, TTYPE_PORT_WRITE, 0, 0, body, 0));
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, DEST_BASE + 16, TTYPE_PORT_WRITE, 0, 1, body, 0));
    env.send_data(12, 16, 6);
    body = '{32'h0000_0000};
    env.send(env.maint_packet(12, SWITCH_ID, TTYPE_READ_RESPONSE, 0, 0, body, 0));
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, SWITCH_ID, TTYPE_READ, 1, 0, body, 0));
    env.send_data(12, 16, 6);
    body = '{32'h0000_0000, 32'h0};
    env.send(env.maint_packet(12, SWITCH_ID, TTYPE_READ, 0, 0, body, 0));
    env.send_data(12, 16, 6);
    body = '{32'h0000_0000};
    p = env.maint_packet(12, SWITCH_ID, TTYPE_READ, 0, 0, body, 0);
    p.words[3] = p.words[3] ^ 32'h0000_0100;
    env.send(p);
    env.send_data(12, 16, 6);
    env.send(env.maint_packet(12, SWITCH_ID, 7, 0, 0, body, 0));
    env.send_data(12, 16, 6);
    p = env.data_packet(12, SWITCH_ID, 2);
    p.words[0][19:16] = 4'd8;
    p.words[1] = {16'h0, packet_crc(p.words)};
    env.send(p);
    env.send_data(12, 16, 6);
    wait_quiet(3000, "maintenance drop cases");
    if (env.model.maint_drops - drops_before != 13)
      env.fail($sformatf("the model counts %0d maintenance drops where the test plans 13",
                         env.model.maint_drops - drops_before));
    env.reg_read(12, REG_MAINT_DROPS);
    env.reg_write(12, REG_MAINT_DROPS, 32'h0);
    env.reg_read(12, REG_MAINT_DROPS);
    wait_quiet(1000, "maintenance drop counter");

    // Time to live: a forward to a port whose lane_tx_ready stays low
    env.reg_write(0, REG_TIME_TO_LIVE, 32'h0000_0002);
    wait_quiet(1000, "time to live write");
    env.port_tx(20, PATTERN_LOW, 0);
    env.send_many(16, 20, 12, MAX_WORDS);
    wait_cycles(400);
    body = '{32'h0000_0000};
    p = env.maint_packet(12, DEST_BASE + 20, TTYPE_READ, 0, 1, body, 0);
    p.lost_to_ttl = 1'b1;
    env.send(p);
    wait_cycles(300);
    env.send_data(12, 16, 10);
    env.send_data(12, 16, 50);
    wait_between(12, 16, 600, "packet behind a forward that timed out");
    env.port_tx(20, PATTERN_FULL, 100);
    wait_quiet(3000, "packets held at a stopped port");
    env.reg_read(0, REG_MAINT_DROPS);
    wait_quiet(1000, "time to live drop count");

    // A time to live of 0 drops every response at once
    env.reg_write(0, REG_TIME_TO_LIVE, 32'h0000_0000);
    wait_quiet(1000, "time to live of 0");
    env.reg_read(12, REG_DEVICE_IDENTITY);
    env.send_data(12, 16, 10);
    wait_between(12, 16, 600, "packet behind a dropped response");
    env.reg_write(0, REG_TIME_TO_LIVE, 32'h0000_0400);
    wait_quiet(1000, "time to live restore");
    env.reg_write(0, REG_MAINT_DROPS, 32'h0);
    env.reg_read(0, REG_TIME_TO_LIVE);
    env.reg_read(0, REG_MAINT_DROPS);
    wait_quiet(1000, "time to live read back");

    check_drop_counters(ports);
  endtask

  // The reset falls while the first target is inside a packet and at least half the targets
  // are. Every port is held to its old width up to the edge where the reset acts, and the
  // same routes must then carry packets in the new widths.
  task automatic change_width_in_traffic(int sources[$], int targets[$], int shortest, bit [11:0] mode,
                                         int cycles);
    int waited = 0;
    int open_targets = 0;
    env.start_list(sources, targets, shortest, MAX_WORDS);
    while (waited < 600 && !(env.monitors[targets[0]].active && env.monitors[targets[0]].words.size() >= 8 &&
                             2 * open_targets >= targets.size())) begin
      @(posedge clk);
      waited++;
      open_targets = 0;
      foreach (targets[i])
        open_targets += env.monitors[targets[i]].active;
    end
    if (waited >= 600)
      env.fail($sformatf("cycle %0d: no cycle found with port %0d inside a packet", env.cycle, targets[0]));
    env.mode_request = mode;
    pulse_reset(cycles);
    wait_ready_all();
    program_routes(sources, targets);
    foreach (sources[i])
      env.send_many(sources[i], targets[i], 3, env.random.range(2, MAX_WORDS));
    wait_quiet(1500, $sformatf("traffic after lane_mode %03h", mode));
  endtask

  // A one-cycle reset in mid-packet, an access in the first cycle allowed, and width changes,
  // the last ones in mid-traffic.
  task automatic test_reset();
    int sources[$] = '{0, 12, 4, 20, 8, 16, 5, 9};
    int targets[$] = '{12, 0, 20, 4, 16, 8, 9, 5};
    int ports[$] = '{0, 4, 5, 8, 9, 12, 16, 20};
    int narrow_ports[$] = '{8, 9, 10, 11, 16, 17, 18, 19};
    int new_sources[$] = '{0, 12, 4, 8, 16, 20, 21, 22, 23};
    int new_targets[$] = '{12, 0, 8, 4, 20, 16, 22, 23, 5};
    int first_sources[$] = '{8, 4, 0};
    int first_fillers[$] = '{9, 5, 21};
    int first_targets[$] = '{16, 20, 12};
    int narrowed_sources[$] = '{0, 1, 2, 3};
    int narrowed_fillers[$] = '{8, 9, 10, 11};
    int narrowed_targets[$] = '{4, 5, 6, 7};
    int widened_sources[$] = '{0, 4, 5};
    int widened_fillers[$] = '{16, 20, 21};
    int widened_targets[$] = '{8, 12, 13};
    int ring_sources[$] = '{0, 4, 8, 12, 16, 20};
    int ring_targets[$] = '{4, 8, 12, 16, 20, 0};
    packet first[3];
    int waited;

    // Power-up with rst_n high and a first reset of one cycle, lane_mode steady throughout
    rst_n = 1'b1;
    env.reset_started = 1'b1;
    env.mode_request = 12'h624;
    wait_cycles(20);
    pulse_reset(1);
    wait_ready_all();
    program_routes({first_sources, first_fillers}, {first_targets, first_targets});
    fill_stopped(first_sources, first_fillers, first_targets, "packets behind stopped ports after power-up");

    program_routes(sources, targets);
    env.reg_write(0, REG_COMPONENT_TAG, 32'h0000_1234);
    env.reg_write(0, REG_TIME_TO_LIVE, 32'h0000_0077);
    wait_quiet(500, "register writes");
    check_back_to_back(narrow_ports, 4);

    env.start_list(sources, targets, 8, MAX_WORDS);
    wait_cycles(600);

    // Reset while port 0 is inside a packet and a port is transmitting one
    waited = 0;
    while (waited < 400 && !(env.drivers[0].busy() && env.drivers[0].position > 2 &&
                             (env.monitors[12].active || env.monitors[0].active))) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      env.fail("no cycle found with packets in flight on both sides");
    reset_core(1, 12'h624);

    // First cycle allowed after reset
    first[0] = env.read_packet(0, REG_DEVICE_IDENTITY);
    env.send(first[0]);
    env.reg_read(0, REG_COMPONENT_TAG);
    env.reg_read(0, REG_TIME_TO_LIVE);
    first[1] = env.data_packet(4, DEST_BASE + 20, 10);
    env.send(first[1]);
    first[2] = env.data_packet(8, DEST_BASE + 16, 10);
    env.send(first[2]);
    wait_ready_all();
    wait_cycles(4);
    foreach (first[i])
      if (first[i].start_cycle != env.ready_rise[first[i].source] + 1)
        env.fail($sformatf("port %0d: first packet after reset started in cycle %0d, ready rose in cycle %0d",
                           first[i].source, first[i].start_cycle, env.ready_rise[first[i].source]));
    wait_quiet(1000, "first packets after reset");
    check_drop_counters(ports);

    // Traffic again
    program_routes(sources, targets);
    env.start_list(sources, targets, 2, MAX_WORDS);
    wait_cycles(500);

    // A new width code outside reset must not take effect
    env.mode_request = 12'h918;
    if (env.verbose)
      $display("cycle %0d: lane_mode %03h outside reset", env.cycle, env.mode_request);
    wait_cycles(300);
    env.stop_generators();
    wait_quiet(3000, "traffic after a width code change");

    reset_core(3, 12'h918);
    wait_ready_all();
    env.reg_read(0, REG_GROUP_WIDTH);
    program_routes(new_sources, new_targets);
    env.start_list(new_sources, new_targets, 2, MAX_WORDS);
    wait_cycles(600);
    env.stop_generators();
    wait_quiet(3000, "traffic in the new widths");
    check_drop_counters(new_sources);

    // Every group from 4x to 1x in a reset of one cycle, lane_mode changed as rst_n falls
    reset_core(3, 12'h000);
    wait_ready_all();
    wait_cycles(300);
    env.mode_request = 12'hAAA;
    pulse_reset(1);
    wait_ready_all();
    program_routes({narrowed_sources, narrowed_fillers}, {narrowed_targets, narrowed_targets});
    fill_stopped(narrowed_sources, narrowed_fillers, narrowed_targets, "packets behind stopped 1x ports");

    // And back to 4x and 2x
    env.mode_request = 12'h444;
    pulse_reset(1);
    wait_ready_all();
    program_routes({widened_sources, widened_fillers}, {widened_targets, widened_targets});
    fill_stopped(widened_sources, widened_fillers, widened_targets, "packets behind stopped 4x and 2x ports");
    check_drop_counters(widened_sources);

    // Width changes in mid-traffic, lane_mode changed as rst_n falls
    reset_core(3, 12'h000);
    wait_ready_all();
    program_routes({0}, {4});
    change_width_in_traffic({0}, {4}, MAX_WORDS, 12'h008, 1);
    change_width_in_traffic({0}, {4}, MAX_WORDS, 12'h000, 3);
    change_width_in_traffic({0}, {4}, MAX_WORDS, 12'h008, 3);
    program_routes(ring_sources, ring_targets);
    change_width_in_traffic(ring_sources, ring_targets, 32, 12'h249, 1);
    change_width_in_traffic(ring_sources, ring_targets, 32, 12'h816, 3);
  endtask

  // lane_tx_ready at random, low for long stretches, and only the first lane of a port counts.
  task automatic test_backpressure();
    int active[$] = '{0, 8, 16, 12, 13, 4, 20, 21};
    int sources[$] = '{0, 0, 0, 8, 8, 8, 16, 16, 16, 12, 12, 13, 13, 4, 4, 20, 20, 21, 21};
    int targets[$] = '{8, 20, 13, 0, 12, 4, 21, 0, 12, 5, 16, 22, 8, 0, 23, 16, 6, 8, 7};

    // Moved up by three groups, so u_lg0 runs as 2x.
    rotation = 3;
    move_ports(active);
    move_ports(sources);
    move_ports(targets);
    start_switch(moved_mode(12'h848));
    program_routes(sources, targets);

    env.tx_lanes_apart = 1'b1;
    env.random_tx();
    env.start_list(sources, targets, 2, MAX_WORDS);
    wait_cycles(800);
    env.port_tx(at(0), PATTERN_LOW, 0);
    env.port_tx(at(21), PATTERN_LOW, 0);
    wait_cycles(500);
    env.port_tx(at(0), PATTERN_RANDOM, 60);
    env.port_tx(at(21), PATTERN_RANDOM, 20);
    wait_cycles(800);
    env.port_tx(at(8), PATTERN_LOW, 0);
    wait_cycles(400);
    env.port_tx(at(8), PATTERN_RANDOM, 90);
    wait_cycles(600);
    env.stop_generators();
    wait_quiet(6000, "back-pressured traffic");
    env.tx_lanes_apart = 1'b0;
    env.all_tx(PATTERN_FULL);
    check_drop_counters(active);
  endtask

  // Every ingress drop rule, each followed by an ordinary packet from the same port.
  task automatic test_errors();
    int sources[$] = '{0, 0, 8, 8, 9, 9, 9, 10, 10, 11, 4, 12, 20};
    int targets[$] = '{16, 12, 0, 16, 12, 20, 18, 20, 17, 18, 17, 20, 12};
    int background_sources[$] = '{10, 10, 11, 4, 12, 20};
    int background_targets[$] = '{20, 17, 18, 17, 20, 12};
    int ports[$] = '{0, 4, 8, 9, 10, 11, 12, 20};
    packet p;

    // Moved up by four groups, so the 1x ports of u_lg0 meet the drop rules.
    rotation = 4;
    move_ports(sources);
    move_ports(targets);
    move_ports(background_sources);
    move_ports(background_targets);
    move_ports(ports);
    start_switch(moved_mode(12'h224));
    program_routes(sources, targets);
    env.set_route_byte(0, at(0), 8'h71, 8'h98);
    env.set_route_byte(0, at(0), 8'h72, 8'h9C);
    env.set_route_byte(0, at(0), 8'h73, env.route_to(at(13)));
    env.set_route_byte(0, at(0), 8'h74, env.route_to(at(6)));
    wait_quiet(2000, "error routes");

    // Background traffic on other ports of the same groups and on other groups
    env.start_list(background_sources, background_targets, 4, 40);

    // Route drops
    env.send(env.data_packet(at(0), 8'h70, 4));
    env.send_data(at(0), at(12), 5);
    env.send(env.data_packet(at(0), 8'h71, 4));
    env.send_data(at(0), at(12), 5);
    env.send(env.data_packet(at(0), 8'h72, 4));
    env.send_data(at(0), at(12), 5);
    env.send(env.data_packet(at(0), 8'h73, 4));
    env.send_data(at(0), at(12), 5);
    env.send(env.data_packet(at(0), 8'h74, 4));
    env.send_data(at(0), at(12), 5);
    env.send(env.data_packet(at(12), 8'h70, 40));
    env.send_data(at(12), at(20), 5);
    env.send(env.data_packet(at(20), 8'h70, 60));
    env.send_data(at(20), at(12), 5);

    // Over-length, cut-through and store-and-forward
    env.send_data(at(0), at(16), 75);
    env.send_data(at(0), at(16), 8);
    env.send_data(at(8), at(0), 72);
    env.send_data(at(8), at(0), 8);
    env.send_data(at(9), at(18), 75);
    env.send_data(at(9), at(18), 8);
    env.send_data(at(10), at(17), 75);
    env.send_data(at(10), at(17), 8);

    // Start before end
    p = env.data_packet(at(0), DEST_BASE + at(16), 30);
    p.no_eop = 1'b1;
    env.send(p);
    env.send_data(at(0), at(16), 8);
    p = env.data_packet(at(0), DEST_BASE + at(12), 30);
    p.no_eop = 1'b1;
    env.send(p);
    env.send_data(at(0), at(12), 8);
    p = env.data_packet(at(8), DEST_BASE + at(0), 20);
    p.no_eop = 1'b1;
    env.send(p);
    env.send_data(at(8), at(0), 8);

    // Single lane word
    env.send_data(at(0), at(16), 1);
    env.send_data(at(0), at(16), 8);
    wait_cycles(400);

    // Link stops inside a cut-through packet and inside a stored one, and a short stop that is no error
    p = env.data_packet(at(8), DEST_BASE + at(16), 60);
    p.pause_after = 20;
    p.pause_cycles = 100;
    env.send(p);
    env.send_data(at(8), at(16), 8);
    p = env.data_packet(at(9), DEST_BASE + at(12), 50);
    p.pause_after = 10;
    p.pause_cycles = 40;
    env.send(p);
    p = env.data_packet(at(9), DEST_BASE + at(12), 50);
    p.pause_after = 30;
    p.pause_cycles = 90;
    env.send(p);
    env.send_data(at(9), at(12), 8);
    wait_cycles(500);
    env.stop_generators();
    wait_quiet(3000, "error cases");
    check_drop_counters(ports);
  endtask

  // Descriptors and FIFOs at their limits, aligned 1x starts and every lane offset.
  task automatic test_corners();
    int sources[$] = '{0, 4, 4, 4, 5, 6, 7, 4, 12, 0, 8, 16, 17, 18, 19, 4, 9, 0, 8, 9};
    int targets[$] = '{8, 8, 12, 20, 0, 0, 0, 0, 16, 20, 9, 8, 8, 8, 8, 9, 0, 9, 20, 8};
    int ports[$] = '{0, 4, 5, 6, 7, 8, 9, 12, 16, 17, 18, 19};
    int odd_lengths[$] = '{5, 7, 9, 3, 11, 13, 5, 21, 7, 9, 15};
    packet first[4];
    packet p;
    int rounds;

    // Moved up by five groups, so u_lg0 and u_lg3 run as 1x and u_lg1 as 2x.
    rotation = 5;
    move_ports(sources);
    move_ports(targets);
    move_ports(ports);
    start_switch(moved_mode(12'h218));
    program_routes(sources, targets);

    // Short stored packets queued behind a long one until descriptors run out
    block_port(at(8), at(0), 18);
    env.send_data(at(4), at(8), MAX_WORDS);
    for (int i = 0; i < 12; i++)
      env.send_data(at(4), at(i % 3 == 0 ? 8 : (i % 3 == 1 ? 12 : 20)), 4);
    wait_ready_low(at(4), 300);
    wait_cycles(100);
    if (env.drivers[at(4)].idle())
      env.fail($sformatf("cycle %0d: port %0d took every packet behind a blocked packet", env.cycle, at(4)));
    env.port_tx(at(8), PATTERN_FULL, 100);
    wait_quiet(3000, "packets behind a blocked store-and-forward packet");

    // Four 1x ports started together into one 4x port
    for (int k = 0; k < 4; k++) begin
      first[k] = env.data_packet(at(4 + k), DEST_BASE + at(0), 4 + k);
      first[k].not_before = env.cycle + 5;
      env.send(first[k]);
      for (int i = 1; i < 6; i++)
        env.send_data(at(4 + k), at(0), 4 + 12 * i + k);
    end
    wait_cycles(10);
    for (int k = 0; k < 4; k++)
      if (first[k].start_cycle != first[0].start_cycle)
        env.fail($sformatf("1x port %0d started in cycle %0d, port %0d in cycle %0d",
                           at(4 + k), first[k].start_cycle, at(4), first[0].start_cycle));
    wait_quiet(2000, "aligned 1x packets");

    // A FIFO to the edge with back-to-back starts and an over-length packet
    env.port_tx(at(16), PATTERN_LOW, 0);
    for (int i = 0; i < 40; i++)
      env.send_data(at(12), at(16), i == 9 ? 75 : (i % 2 == 0 ? 2 : MAX_WORDS));
    wait_ready_low(at(12), 800);
    wait_cycles(100);
    env.port_tx(at(16), PATTERN_FULL, 100);
    wait_quiet(4000, "packets at the edge of the FIFO");

    // 8-byte packets at every lane offset
    env.clear_offsets();
    for (int i = 0; i < 30; i++) begin
      env.send_data(at(0), at(20), (i % 3 == 1 || i % 7 == 3) ? 3 : 2);
      env.send_data(at(8), at(9), (i % 3 == 1) ? 3 : 2);
    end
    wait_quiet(1000, "8-byte packets");
    for (int k = 0; k < 4; k++)
      if (env.offset_seen[at(0)][k] == 0)
        env.fail($sformatf("no 8-byte packet started on lane %0d of the 4x port", k));
    for (int k = 0; k < 2; k++)
      if (env.offset_seen[at(8)][k] == 0)
        env.fail($sformatf("no 8-byte packet started on lane %0d of the 2x port", k));

    // Four 1x ports starting together while descriptors are nearly used up
    block_port(at(8), at(0), 18);
    rounds = 0;
    while (rounds < 12 && env.ready_of(at(16)) && env.ready_of(at(17)) && env.ready_of(at(18)) &&
           env.ready_of(at(19))) begin
      for (int k = 0; k < 4; k++) begin
        first[k] = env.data_packet(at(16 + k), DEST_BASE + at(8), 4);
        first[k].not_before = env.cycle + 3;
        env.send(first[k]);
      end
      wait_cycles(12);
      // A port whose ready fell meanwhile may start later; the others start together.
      for (int k = 0; k < 4; k++)
        if (first[k].start_cycle >= 0 && first[0].start_cycle >= 0 &&
            first[k].start_cycle != first[0].start_cycle)
          env.fail($sformatf("round %0d: 1x port %0d started in cycle %0d, port %0d in cycle %0d",
                             rounds, at(16 + k), first[k].start_cycle, at(16), first[0].start_cycle));
      rounds++;
    end
    if (rounds < 2 || rounds == 12)
      env.fail($sformatf("the 1x ports took %0d rounds of starts before lane_rx_ready fell", rounds));
    env.port_tx(at(8), PATTERN_FULL, 100);
    wait_quiet(3000, "1x packets at the descriptor limit");

    // The longest stored packet alone, from a 2x port into a 4x port
    env.send_data(at(8), at(20), MAX_WORDS);
    wait_between(at(8), at(20), 400, "stored packet");

    // Stored packets waiting at a 2x port leave packed, each behind the one before in its column
    env.port_tx(at(9), PATTERN_LOW, 0);
    foreach (odd_lengths[i])
      env.send_data(at(4), at(9), odd_lengths[i]);
    wait_cycles(400);
    env.monitors[at(9)].open_ends = 0;
    env.port_tx(at(9), PATTERN_FULL, 100);
    wait_quiet(1000, "stored packets waiting at a 2x port");
    if (env.monitors[at(9)].open_ends > 1)
      env.fail($sformatf("port %0d: %0d columns left lanes free between packets that were all waiting",
                         at(9), env.monitors[at(9)].open_ends));

    // Bad starts on the second port of a 2x group, up to three packet ends in one column
    env.send_data(at(9), at(0), 1);
    env.send_data(at(9), at(0), 8);
    for (int length = 2; length < 6; length++) begin
      p = env.data_packet(at(9), DEST_BASE + at(0), length);
      p.no_eop = 1'b1;
      env.send(p);
      env.send_data(at(9), at(0), 1);
      env.send_data(at(9), at(0), 1);
      env.send_data(at(9), at(0), 8);
    end
    wait_quiet(1500, "bad starts on a 2x port");

    // Over-length packets on the second port of a 2x group
    env.send_data(at(9), at(0), 75);
    env.send_data(at(9), at(0), 8);
    env.send_data(at(9), at(8), 72);
    env.send_data(at(9), at(8), 8);
    env.send_data(at(9), at(8), MAX_WORDS);
    wait_quiet(1500, "over-length packets on a 2x port");

    // The second port of a 2x group with its egress FIFO full of the largest packets
    env.port_tx(at(9), PATTERN_LOW, 0);
    env.send_many(at(0), at(9), 24, MAX_WORDS);
    wait_cycles(800);
    env.port_tx(at(9), PATTERN_FULL, 100);
    wait_quiet(4000, "packets at the edge of a 2x egress FIFO");
    check_drop_counters(ports);
  endtask

  // The requests of one round: a port writes a route byte of another group's table and reads it
  // back. While the maintenance unit serves the entry write, a port of a third group reads the
  // device identity and sends an ordinary packet, which both wait behind that write.
  task automatic send_table_round(int via, int table_port, bit [7:0] value, int other, int target,
                                  ref packet round[$]);
    word_t body[$];

    round.delete();
    body = '{32'(REG_ROUTE_PORT), 32'(table_port)};
    round.push_back(env.maint_packet(via, SWITCH_ID, TTYPE_WRITE, 0, 0, body, 0));
    body = '{32'(REG_ROUTE_DEST), 32'h77};
    round.push_back(env.maint_packet(via, SWITCH_ID, TTYPE_WRITE, 0, 0, body, 0));
    body = '{32'(REG_ROUTE_ENTRY), 32'(value)};
    round.push_back(env.maint_packet(via, SWITCH_ID, TTYPE_WRITE, 0, 0, body, 0));
    round.push_back(env.read_packet(via, REG_ROUTE_ENTRY));
    foreach (round[i])
      env.send(round[i]);
    env.shadow_route_port = table_port;
    env.shadow_route_dest = 8'h77;

    for (int waited = 0; waited < 1000 && round[1].delivered_cycle < 0; waited++)
      @(posedge clk);
    wait_cycles(20);
    round.push_back(env.read_packet(other, REG_DEVICE_IDENTITY));
    round.push_back(env.data_packet(other, DEST_BASE + target, 6));
    env.send(round[4]);
    env.send(round[5]);
  endtask

  // Cycles from each packet's last lane word at lane_rx to the first lane word of its response,
  // or of itself, at lane_tx; -1 for one that has not arrived within the limit.
  task automatic wait_round(packet round[$], int limit, output int taken[$]);
    int waited = 0;
    bit arrived = 1'b0;
    while (!arrived && waited < limit) begin
      @(posedge clk);
      waited++;
      arrived = 1'b1;
      foreach (round[i])
        if (round[i].delivered_cycle < 0)
          arrived = 1'b0;
    end
    taken.delete();
    foreach (round[i])
      taken.push_back(round[i].delivered_cycle < 0 ? -1 : round[i].delivered_cycle - round[i].end_cycle);
  endtask

  // Route-table reads and writes, and the requests queued behind them in the maintenance unit,
  // while 8-byte packets at the PCS rate keep a lookup waiting on every slot of the group, in
  // 4x, then in 2x and 1x. Each is answered no later than on the idle core.
  task automatic test_table_access();
    int sources[$] = '{0, 4, 5, 8, 9, 10, 11, 8, 12, 16};
    int targets[$] = '{0, 4, 5, 8, 9, 10, 11, 12, 20, 20};
    int via[3] = '{4, 0, 0};
    int table_port[3] = '{1, 5, 10};
    bit [7:0] value[3] = '{8'h85, 8'h86, 8'h8B};
    int other[3] = '{8, 12, 16};
    int target[3] = '{12, 20, 20};
    int ports[$] = '{0, 4, 5, 8, 9, 10, 11, 12, 16};
    string names[6] = '{"route port select write", "route destination select write", "route entry write",
                        "route entry read", "device identity read", "ordinary packet"};
    int streams[$];
    packet round[$];
    int idle[$];
    int loaded[$];
    int taken_before;
    int taken_after;
    string line;

    start_switch(12'h024);
    program_routes(sources, targets);

    for (int r = 0; r < 3; r++) begin
      streams = (r == 0) ? '{0} : '{4, 5, 8, 9, 10, 11};

      // Idle core
      send_table_round(via[r], table_port[r], value[r] ^ 8'h60, other[r], target[r], round);
      wait_round(round, 1000, idle);
      wait_quiet(1000, "route-table accesses on the idle core");

      // 8-byte packets to their own ports
      foreach (streams[i])
        for (int k = 0; k < env.model.lanes_of_port(streams[i]); k++)
          env.set_rx_pattern(env.first_lane(streams[i]) + k, PATTERN_RATE, 100);
      env.start_list(streams, streams, 2, 2);
      wait_cycles(200);
      taken_before = 0;
      foreach (streams[i])
        taken_before += env.monitors[streams[i]].words_taken;
      send_table_round(via[r], table_port[r], value[r], other[r], target[r], round);
      wait_round(round, 1000, loaded);
      taken_after = 0;
      foreach (streams[i])
        taken_after += env.monitors[streams[i]].words_taken;
      line = $sformatf("round %0d, cycles from request to answer, idle and under 8-byte packets:", r);
      foreach (idle[i])
        line = {line, $sformatf(" %0d/%0d", idle[i], loaded[i])};
      $display("%s", line);
      if (taken_after - taken_before < 200)
        env.fail($sformatf("round %0d: the 8-byte packets stalled, %0d lane words delivered", r,
                           taken_after - taken_before));
      foreach (idle[i])
        if (idle[i] < 0)
          env.fail($sformatf("round %0d: %s from port %0d not through within 1000 cycles on the idle core",
                             r, names[i], round[i].source));
        else if (loaded[i] < 0)
          env.fail($sformatf("cycle %0d round %0d: %s from port %0d not through within 1000 cycles, while 8-byte packets kept group %0d's lookups busy",
                             env.cycle, r, names[i], round[i].source, table_port[r] / 4));
        else if (loaded[i] > idle[i])
          env.fail($sformatf("round %0d: %s from port %0d through %0d cycles after its last lane word, %0d on the idle core",
                             r, names[i], round[i].source, loaded[i], idle[i]));

      env.stop_generators();
      wait_quiet(3000, "8-byte packets and route-table accesses");
      env.all_rx(PATTERN_FULL);
    end
    check_drop_counters(ports);
  endtask

  // Packets stored whole behind a low lane_tx_ready leave in full columns once it rises, at
  // every rate of ready.
  task automatic send_waiting(int source, int target, int lengths[$], int percent, string what);
    int lane_words = 0;
    env.port_tx(target, PATTERN_LOW, 0);
    foreach (lengths[i]) begin
      env.send_data(source, target, lengths[i]);
      lane_words += lengths[i];
    end
    wait_cycles(lane_words / env.model.lanes_of_port(source) + 300);
    if (env.verbose)
      $display("cycle %0d port %0d: %0d waiting packets of %p lane words", env.cycle, target, lengths.size(), lengths);
    env.expect_packed(target, lengths.size());
    env.port_tx(target, percent >= 100 ? PATTERN_FULL : PATTERN_RANDOM, percent);
    wait_quiet(4 * lane_words + 2000, what);
    if (env.packing_misses[target] > 0)
      env.fail($sformatf("cycle %0d port %0d: %0d columns with free lanes before the last of %0d waiting packets (%s)",
                         env.cycle, target, env.packing_misses[target], lengths.size(), what));
    env.expect_packed(target, 0);
  endtask

  // Lengths of 2 to 69 lane words that the egress FIFO and descriptors of the width take whole.
  function automatic void waiting_lengths(int lanes, ref int lengths[$]);
    int packets = lanes == 4 ? env.random.range(3, 20) : lanes == 2 ? env.random.range(3, 10) : env.random.range(2, 4);
    int word_limit = lanes == 4 ? 380 : lanes == 2 ? 180 : 80;
    int words = 0;
    lengths.delete();
    while (lengths.size() < packets) begin
      int length = env.random.range(0, 3) == 0 ? env.random.range(2, 9) : env.random.range(2, MAX_WORDS);
      if (words + (length + 3) / 4 > word_limit)
        break;
      words += (length + 3) / 4;
      lengths.push_back(length);
    end
  endfunction

  task automatic test_packing();
    int sources[$] = '{0, 8, 9, 16, 17, 18, 19};
    int targets[$] = '{4, 12, 13, 20, 21, 22, 23};
    int lengths[$];

    start_switch(12'hA50);
    program_routes(sources, targets);

    // 1x after packets of 4k+1 lane words
    send_waiting(16, 20, '{9, 5, 12}, 100, "1x after 9 and 5 lane words");
    send_waiting(17, 21, '{5, 2, 13, 6}, 100, "1x after 5 and 13 lane words");

    // 4x followers after ends at lanes 3, 2 and 0
    send_waiting(0, 4, '{8, 2, 6}, 100, "4x after an end at lane 3");
    send_waiting(0, 4, '{8, 3, 2, 6}, 100, "4x after a packet of one column");
    send_waiting(0, 4, '{5, 2, 6}, 100, "4x after an end at lane 0");
    send_waiting(0, 4, '{5, 2, 2, 2, 5, 3, 2, 9}, 100, "4x short packets");
    send_waiting(0, 4, '{45, 33, 37, 13, 13, 61, 33}, 100, "4x long packets");

    // 2x
    send_waiting(8, 12, '{5, 2, 3, 6, 9}, 100, "2x short packets");

    // Random sets, at full and random transmit rates
    for (int round = 0; round < 12; round++) begin
      int percent = round % 3 == 2 ? env.random.range(30, 90) : 100;
      waiting_lengths(4, lengths);
      send_waiting(0, 4, lengths, percent, "4x random set");
      waiting_lengths(2, lengths);
      send_waiting(8 + round % 2, 12 + round % 2, lengths, percent, "2x random set");
      waiting_lengths(1, lengths);
      send_waiting(16 + round % 4, 20 + round % 4, lengths, percent, "1x random set");
    end

    // The other groups' transmit ports: group 0 in 1x, group 4 in 2x and
    // group 5 in 4x
    start_switch(12'h11A);
    program_routes('{4, 5, 6, 7, 8, 9, 12}, '{0, 1, 2, 3, 16, 17, 20});

    // One-word packets behind a longer one
    send_waiting(7, 3, '{6, 3}, 100, "1x one-word packet last");
    send_waiting(9, 17, '{5, 2, 3, 6, 9}, 100, "2x one-word follower, then the packet after it");

    for (int round = 0; round < 8; round++) begin
      int percent = round % 3 == 2 ? env.random.range(30, 90) : 100;
      waiting_lengths(1, lengths);
      send_waiting(4 + round % 4, round % 4, lengths, percent, "1x random set, group 0");
      waiting_lengths(2, lengths);
      send_waiting(8 + round % 2, 16 + round % 2, lengths, percent, "2x random set, group 4");
      waiting_lengths(4, lengths);
      send_waiting(12, 20, lengths, percent, "4x random set, group 5");
    end
  endtask

  // Back-to-back short packets: two 8-byte packets a cycle on a 4x port, both ports of a 2x
  // group at the PCS rate, and four 1x ports started together into one 4x port. Each round
  // moves the 2x lanes to new phases and draws new 1x lengths.
  task automatic send_short_rounds();
    packet first[4];
    packet p;
    int waited;

    for (int l = 8; l < 12; l++)
      env.set_rx_pattern(l, PATTERN_RATE, 0);

    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      // The 1x ports start together once their packets before are delivered, which leaves their
      // ready high.
      waited = 0;
      while (waited < 600 && !(env.ready_of(16) && env.ready_of(17) && env.ready_of(18) && env.ready_of(19) &&
                               env.model.required_between(16, 20) + env.model.required_between(17, 20) +
                               env.model.required_between(18, 20) + env.model.required_between(19, 20) == 0)) begin
        @(posedge clk);
        waited++;
      end
      for (int l = 8; l < 12; l++)
        env.rx_pattern[l].accumulator = env.random.range(0, 999);
      env.send_many(0, 4, 48, 2);
      env.send_many(8, 12, env.random.range(20, 28), 2);
      env.send_many(9, 12, env.random.range(20, 28), 2);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < SHORT_PACKETS_1X; i++) begin
          p = env.data_packet(16 + k, DEST_BASE + 20, env.random.range(2, 5));
          if (i == 0) begin
            p.not_before = env.cycle + 2;
            first[k] = p;
          end
          env.send(p);
        end

      waited = 0;
      while (waited < 600 && !(env.drivers[0].idle() && env.drivers[8].idle() && env.drivers[9].idle() &&
                               env.drivers[16].idle() && env.drivers[17].idle() &&
                               env.drivers[18].idle() && env.drivers[19].idle())) begin
        @(posedge clk);
        waited++;
      end
      for (int k = 1; k < 4; k++)
        if (first[k].start_cycle != first[0].start_cycle)
          env.fail($sformatf("round %0d: 1x port %0d started in cycle %0d, port 16 in cycle %0d",
                             round, 16 + k, first[k].start_cycle, first[0].start_cycle));
    end

    wait_quiet(2000, "short packets");
  endtask

  // 0.7244 lane words a cycle, each lane at a phase of its own
  function automatic void pcs_lanes(int first, int count);
    for (int l = first; l < first + count; l++) begin
      env.set_rx_pattern(l, PATTERN_RATE, 0);
      env.rx_pattern[l].numerator = 7244;
      env.rx_pattern[l].denominator = 10000;
      env.rx_pattern[l].accumulator = env.random.range(0, 9999);
    end
  endfunction

  // lane_tx_ready at 0.7244 a cycle
  function automatic void pcs_transmit(int lane);
    env.set_tx_pattern(lane, PATTERN_RATE, 0);
    env.tx_pattern[lane].numerator = 7244;
    env.tx_pattern[lane].denominator = 10000;
    env.tx_pattern[lane].accumulator = env.random.range(0, 9999);
  endfunction

  function automatic void full_lanes(int first, int count);
    for (int l = first; l < first + count; l++)
      env.set_rx_pattern(l, PATTERN_FULL, 100);
  endfunction

  // Queues one burst and a good packet behind it, and returns the number of bad packets.
  function automatic int queue_burst(int source, int target, int kind);
    int bad = 0;
    for (int i = 0; i < BURST_PACKETS; i++) begin
      int length;
      bit no_eop;
      packet p;
      case (kind)
        BURST_SINGLE: begin
          length = 1;
          no_eop = 1'b0;
        end
        BURST_ALTERNATE: begin
          length = i % 2 == 0 ? 4 : 1;
          no_eop = i % 2 == 0;
        end
        default: begin
          length = env.random.range(0, 2) == 0 ? 1 : env.random.range(2, 6);
          no_eop = length > 1 && env.random.range(0, 1) == 1;
        end
      endcase
      p = env.data_packet(source, DEST_BASE + target, length);
      p.no_eop = no_eop;
      bad += p.bad();
      env.send(p);
    end
    env.send_data(source, target, env.random.range(2, 12));
    return bad;
  endfunction

  task automatic wait_sent(int ports[$], int timeout, string what);
    int waited = 0;
    bit sent = 1'b0;
    while (!sent && waited < timeout) begin
      sent = 1'b1;
      foreach (ports[i])
        if (!env.drivers[ports[i]].idle())
          sent = 1'b0;
      if (!sent) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!sent)
      env.fail($sformatf("cycle %0d: %s not all started within %0d cycles", env.cycle, what, timeout));
  endtask

  // Every bad packet counted once, and the counters read back
  task automatic check_bursts(int ports[$], int drops_before[$], int bad[$], int stalls_before[$], string what);
    string line = $sformatf("%s, bad packets and cycles with a start held back:", what);
    wait_quiet(3000, what);
    foreach (ports[i]) begin
      int counted = env.model.port_drops[ports[i]] - drops_before[i];
      line = {line, $sformatf(" port %0d %0d/%0d", ports[i], bad[i],
                              env.drivers[ports[i]].ready_stalls - stalls_before[i])};
      if (counted != bad[i])
        env.fail($sformatf("port %0d: the model counts %0d drops where %s sent %0d bad packets",
                           ports[i], counted, what, bad[i]));
    end
    $display("%s", line);
    check_drop_counters(ports);
  endtask

  // Both ports of a 2x group into one port. First every lane word is a whole packet, so a port
  // gets two starts in a cycle, then packets of 2 to 6 lane words are mixed in.
  task automatic bursts_2x();
    int ports[$] = '{8, 9};
    int drops_before[$];
    int stalls_before[$];
    int bad[$] = '{0, 0};

    foreach (ports[i]) begin
      drops_before.push_back(env.model.port_drops[ports[i]]);
      stalls_before.push_back(env.drivers[ports[i]].ready_stalls);
    end
    for (int phase = 0; phase < 2 * BURST_PHASES; phase++) begin
      pcs_lanes(8, 4);
      foreach (ports[i])
        bad[i] += queue_burst(ports[i], 12, phase < BURST_PHASES ? BURST_SINGLE : BURST_MIXED);
      wait_sent(ports, 2000, "2x bursts");
    end
    check_bursts(ports, drops_before, bad, stalls_before, "2x bursts");
  endtask

  // Packets of 4 lane words on a 4x port, each ended by a single lane word whose column also
  // starts the next one. With full lanes the good packet ahead of each burst moves its first
  // start across the four lanes.
  task automatic bursts_4x();
    int ports[$] = '{0};
    int drops_before[$];
    int stalls_before[$];
    int bad[$] = '{0};

    drops_before.push_back(env.model.port_drops[0]);
    stalls_before.push_back(env.drivers[0].ready_stalls);
    for (int phase = 0; phase < 2 * BURST_PHASES; phase++) begin
      if (phase < BURST_PHASES) begin
        full_lanes(0, 4);
        env.send_data(0, 4, 4 + phase);
      end else begin
        pcs_lanes(0, 4);
        env.send_data(0, 4, env.random.range(2, 12));
      end
      bad[0] += queue_burst(0, 4, BURST_ALTERNATE);
      wait_sent(ports, 2000, "4x bursts");
    end
    full_lanes(0, 4);
    check_bursts(ports, drops_before, bad, stalls_before, "4x bursts");
  endtask

  // The four ports of a 1x group into one port, mixed bursts and then the 4x alternation.
  task automatic bursts_1x();
    int ports[$] = '{16, 17, 18, 19};
    int drops_before[$];
    int stalls_before[$];
    int bad[$] = '{0, 0, 0, 0};

    foreach (ports[i]) begin
      drops_before.push_back(env.model.port_drops[ports[i]]);
      stalls_before.push_back(env.drivers[ports[i]].ready_stalls);
    end
    for (int phase = 0; phase < 2 * BURST_PHASES; phase++) begin
      pcs_lanes(16, 4);
      foreach (ports[i])
        bad[i] += queue_burst(ports[i], 20, phase < BURST_PHASES ? BURST_MIXED : BURST_ALTERNATE);
      wait_sent(ports, 2000, "1x bursts");
    end
    full_lanes(16, 4);
    check_bursts(ports, drops_before, bad, stalls_before, "1x bursts");
  endtask

  // The rounds of short packets, then bursts of bad packets at the PCS rate in 2x, 4x and 1x.
  // +part=rounds, bursts_2x, bursts_4x or bursts_1x runs one part alone.
  task automatic test_short_packets();
    int sources[$] = '{0, 8, 9, 16, 17, 18, 19};
    int targets[$] = '{4, 12, 12, 20, 20, 20, 20};
    string part = "all";

    void'($value$plusargs("part=%s", part));
    if (!(part inside {"all", "rounds", "bursts_2x", "bursts_4x", "bursts_1x"}))
      env.fail($sformatf("unknown part %s", part));
    start_switch(12'h250);
    program_routes(sources, targets);

    if (part == "all" || part == "rounds") begin
      send_short_rounds();
      check_drop_counters(sources);
    end
    if (part == "all" || part == "bursts_2x")
      bursts_2x();
    if (part == "all" || part == "bursts_4x")
      bursts_4x();
    if (part == "all" || part == "bursts_1x")
      bursts_1x();
  endtask

  // END OF RUN
  function automatic void finish_run();
    // Every test delivers far more than this, so a lower count means the bench lost its traffic.
    if (env.model.delivered < 40)
      env.fail($sformatf("only %0d packets delivered in the whole run", env.model.delivered));
    env.collect_failures();
    $display("test %s: %0d packets delivered, %0d maintenance requests served", test_name,
             env.model.delivered, env.model.served);
    if (env.stored_margin < (1 << 30))
      $display("least margin of a store-and-forward start: %0d cycles", env.stored_margin);
    $display("FIGURE cycles %0d", env.cycle);
    if (env.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", env.errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // ASSERTIONS
  // The design's assertions judge its state, which means nothing before the
  // first reset has acted (netlist runs start from random states), so they
  // are switched on only then.
  bit assertions_on;

  always @(posedge clk) begin
    if (env != null && env.reset_seen && !assertions_on) begin
      $asserton;
      assertions_on = 1'b1;
    end
  end

  // MAIN
  initial begin
    $assertoff;
    rst_n = 1'b0;
    lane_rx_data = '0;
    lane_rx_valid = '0;
    lane_rx_sop = '0;
    lane_rx_eop = '0;
    lane_tx_ready = '0;
    lane_mode = '0;
    bridge_host_rx = '0;
    bridge_serdes_rx = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(seed, period_ns);
    env.verbose = $test$plusargs("verbose");

    case (test_name)
      "workload": test_workload();
      "line_rate": test_line_rate();
      "latency": test_latency();
      "mixed": test_mixed();
      "maintenance": test_maintenance();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "corners": test_corners();
      "table_access": test_table_access();
      "packing": test_packing();
      "short_packets": test_short_packets();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(5);
    finish_run();
  end

endmodule
