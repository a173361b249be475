module lane_group_reset_tb;

  // RESET TIMING
  // The partition holds two of the four reset stages, so a low rst_n sampled at
  // edge t resets its flops at edge t+2.
  localparam int RESET_STAGES = 2;
  localparam int CLEAR_CYCLES = 256;    // route table cleared before ready rises
  localparam int READY_MARGIN = 64;     // cycles after clearing by which ready must be high
  localparam int PRE_RESET_CYCLES = 4;  // rst_n high, every register still unknown
  localparam int REPORT_LINES = 40;     // unknown outputs printed cycle by cycle
  localparam int ANSWER_CYCLES = 64;    // longest wait for a configuration answer

  // WIDTH CHANGE IN TRAFFIC
  localparam int TRAFFIC_DELAY = 4;     // cycles after the reset acts before the first crossbar word
  localparam int CHANGE_BY = 250;       // cycles of traffic within which the second reset must fall
  localparam int QUIET_CYCLES = 8;      // lane_tx quiet after the second reset, before new words
  localparam int LONGEST = 69;          // lane words of a packet
  localparam int SHORTEST_OLD = 24;     // at least six columns in 4x, so a packet outlasts the reset
  localparam int NEW_PACKETS = 2;       // packets to each port in the new width
  localparam int READY_PERCENT = 80;    // lane_tx_ready of each lane

  // CLOCK
  logic clk = 1'b0;
  real period_ns = 0.94117;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n;
  logic [127:0] lane_rx_data;
  logic [3:0]   lane_rx_valid;
  logic [3:0]   lane_rx_sop;
  logic [3:0]   lane_rx_eop;
  logic [3:0]   lane_rx_ready;
  logic [127:0] lane_tx_data;
  logic [3:0]   lane_tx_valid;
  logic [3:0]   lane_tx_sop;
  logic [3:0]   lane_tx_eop;
  logic [3:0]   lane_tx_error;
  logic [3:0]   lane_tx_ready;
  logic [135:0] bridge_outer_in;
  logic [135:0] bridge_outer_out;
  logic [135:0] bridge_spine_in;
  logic [135:0] bridge_spine_out;
  logic [127:0] xbar_tx_data;
  logic [15:0]  xbar_tx_side;
  logic         xbar_tx_valid;
  logic         xbar_tx_ready;
  logic [127:0] xbar_rx_data;
  logic [15:0]  xbar_rx_side;
  logic         xbar_rx_valid;
  logic         xbar_rx_ready;
  logic [2:0]   cfg_group_id;
  logic [11:0]  cfg_width_map;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic         cfg_req_kind;
  logic [1:0]   cfg_req_port;
  logic [7:0]   cfg_req_dest;
  logic [7:0]   cfg_req_wdata;
  logic         cfg_rsp_valid;
  logic [15:0]  cfg_rsp_data;
  logic         cfg_done_valid;
  logic [1:0]   cfg_done_port;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lane_group dut (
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
    .bridge_outer_in  (bridge_outer_in),
    .bridge_outer_out (bridge_outer_out),
    .bridge_spine_in  (bridge_spine_in),
    .bridge_spine_out (bridge_spine_out),
    .xbar_tx_data     (xbar_tx_data),
    .xbar_tx_side     (xbar_tx_side),
    .xbar_tx_valid    (xbar_tx_valid),
    .xbar_tx_ready    (xbar_tx_ready),
    .xbar_rx_data     (xbar_rx_data),
    .xbar_rx_side     (xbar_rx_side),
    .xbar_rx_valid    (xbar_rx_valid),
    .xbar_rx_ready    (xbar_rx_ready),
    .cfg_group_id     (cfg_group_id),
    .cfg_width_map    (cfg_width_map),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_kind     (cfg_req_kind),
    .cfg_req_port     (cfg_req_port),
    .cfg_req_dest     (cfg_req_dest),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_done_valid   (cfg_done_valid),
    .cfg_done_port    (cfg_done_port),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  int reset_cycles;
  int idle_cycles;
  int width_code;
  int new_width;
  int change_cycles;
  bit traffic;
  int group;
  bit skip_reset;
  string unknown_input;

  int first_low;
  int last_low;
  int acted;
  int ready_by;
  int ready_rise;
  int last_cycle;
  int change_low = -1;
  int change_last = -1;
  int change_acted = -1;

  // RESULTS
  int cycle;
  int errors;
  int report_lines;
  int unknown_cycles[string];
  int first_unknown[string];
  int last_unknown[string];
  string unknown_order[$];

  // CONFIGURATION ACCESSES
  // Once the table is cleared, each kind of request is made once at the cfg_ port.
  typedef struct {
    bit        write;
    bit        kind;
    bit [1:0]  port;
    bit [7:0]  dest;
    bit [7:0]  wdata;
    bit [15:0] answer;
    bit [15:0] mask;   // a cleared route byte is only known to be invalid
    string     what;
  } access_t;

  access_t accesses[$];
  int access_next;
  int access_issued = -1;
  bit access_open;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // Every bit of a control output must be 0 or 1 in every cycle it is checked.
  function automatic void check_known(string name, logic [135:0] value, int width);
    string bits;
    if (!$isunknown(value))
      return;
    bits = $sformatf("%b", value);
    bits = bits.substr(136 - width, 135);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      unknown_order.push_back(name);
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
    if (report_lines < REPORT_LINES)
      $display("cycle %0d: %s unknown (%s)", cycle, name, bits);
    report_lines++;
  endfunction

  // A data bus only counts while its valid is high.
  function automatic void check_data(string name, logic [135:0] value, int width, logic valid);
    if (valid === 1'b1)
      check_known(name, value, width);
  endfunction

  // TRAFFIC
  // Packets from the crossbar to every port of the width, round robin. Lane
  // word i of the n-th packet is {port, n, i}, so a word out of place names
  // itself. The map changes in the cycle in which rst_n falls, as the top's
  // copy does.
  typedef struct {
    bit [31:0] data;
    bit        first;
    bit        last;
  } lane_word_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  side;
  } xbar_word_t;

  lane_word_t expected[4][$];
  xbar_word_t xbar_queue[$];
  bit         xbar_offered;
  bit         xbar_accepted;
  int         packets_sent;
  int         new_left;
  int         next_port;
  bit [31:0]  random_state = 32'h2545F491;

  bit        tx_open[4];
  bit        tx_held[4];
  bit        tx_lost[4];
  int        tx_words[4];              // lane words of the open packet taken so far
  int        tx_packets[4];            // packets ended
  bit [31:0] held_data[4];
  bit [3:0]  held_flags[4];
  bit [3:0]  tx_ready;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic int lanes_of(int code);
    return code == 0 ? 4 : code == 1 ? 2 : 1;
  endfunction

  function automatic int current_code();
    return (change_acted >= 0 && cycle >= change_acted) ? new_width : width_code;
  endfunction

  function automatic void queue_packet(int port, int length);
    int columns = (length + 3) / 4;
    lane_word_t word;
    xbar_word_t item;
    for (int i = 0; i < length; i++) begin
      word.data = {4'(port), 12'(packets_sent), 16'(i)};
      word.first = i == 0;
      word.last = i == length - 1;
      expected[port].push_back(word);
    end
    for (int j = 0; j < columns; j++) begin
      item.data = '0;
      for (int k = 0; k < 4 && 4 * j + k < length; k++)
        item.data[127 - 32 * k -: 32] = {4'(port), 12'(packets_sent), 16'(4 * j + k)};
      item.side = '0;
      item.side[15] = j == 0;
      item.side[14] = j == columns - 1;
      item.side[13:12] = j == columns - 1 ? 2'((length - 1) % 4) : 2'd3;
      item.side[11:9] = 3'(group);
      item.side[8:7] = 2'(port);
      item.side[6:4] = 3'((group + 1) % 6);
      item.side[0] = j == 0;
      xbar_queue.push_back(item);
    end
    packets_sent++;
  endfunction

  // One cycle of one port, with the ready driven in it, by the transmit
  // rules of the width that the port has in this cycle.
  function automatic void watch_port(int port, int code);
    int lanes = lanes_of(code);
    int base = port * lanes;
    bit stopped = 1'b0;
    bit ended = 1'b0;
    int first_empty = lanes;

    if (tx_held[port])
      for (int k = 0; k < lanes; k++)
        if (lane_tx_data[32 * (base + k) +: 32] !== held_data[base + k] ||
            {lane_tx_valid[base + k], lane_tx_sop[base + k], lane_tx_eop[base + k], lane_tx_error[base + k]} !== held_flags[base + k])
          fail($sformatf("cycle %0d port %0d: lane %0d changed while the column waited for ready", cycle, port, base + k));
    tx_held[port] = 1'b0;

    for (int k = 0; k < lanes; k++)
      if (lane_tx_error[base + k] === 1'b1 && lane_tx_valid[base + k] === 1'b1)
        fail($sformatf("cycle %0d port %0d: lane_tx_error on lane %0d", cycle, port, base + k));

    if (lane_tx_valid[base] !== 1'b1) begin
      for (int k = 1; k < lanes; k++)
        if (lane_tx_valid[base + k] === 1'b1)
          fail($sformatf("cycle %0d port %0d: lane %0d valid while the first lane is not", cycle, port, base + k));
      if (tx_open[port])
        fail($sformatf("cycle %0d port %0d: lane_tx_valid fell inside a packet", cycle, port));
      return;
    end

    if (!tx_ready[base]) begin
      tx_held[port] = 1'b1;
      for (int k = 0; k < lanes; k++) begin
        held_data[base + k] = lane_tx_data[32 * (base + k) +: 32];
        held_flags[base + k] = {lane_tx_valid[base + k], lane_tx_sop[base + k], lane_tx_eop[base + k], lane_tx_error[base + k]};
      end
      return;
    end

    for (int k = 0; k < lanes; k++) begin
      int l = base + k;
      if (lane_tx_valid[l] !== 1'b1) begin
        if (!stopped)
          first_empty = k;
        stopped = 1'b1;
        continue;
      end
      if (stopped) begin
        fail($sformatf("cycle %0d port %0d: lane %0d valid above a lane that is not", cycle, port, l));
        continue;
      end
      if (lane_tx_sop[l] === 1'b1) begin
        if (k != 0 && !ended)
          fail($sformatf("cycle %0d port %0d: start on lane %0d, neither the first lane nor just after an end", cycle, port, l));
        if (tx_open[port])
          fail($sformatf("cycle %0d port %0d: start of packet inside a packet", cycle, port));
        tx_open[port] = 1'b1;
        tx_words[port] = 0;
      end else if (!tx_open[port]) begin
        fail($sformatf("cycle %0d port %0d: word on lane %0d outside a packet", cycle, port, l));
        continue;
      end
      ended = 1'b0;
      if (!tx_lost[port]) begin
        if (expected[port].size() == 0) begin
          fail($sformatf("cycle %0d port %0d: lane word %08h on lane %0d, none expected", cycle, port,
                         lane_tx_data[32 * l +: 32], l));
          tx_lost[port] = 1'b1;
        end else if (lane_tx_data[32 * l +: 32] !== expected[port][0].data ||
                     lane_tx_sop[l] !== expected[port][0].first || lane_tx_eop[l] !== expected[port][0].last) begin
          fail($sformatf("cycle %0d port %0d: lane word %08h sop %b eop %b on lane %0d, expected %08h sop %b eop %b",
                         cycle, port, lane_tx_data[32 * l +: 32], lane_tx_sop[l], lane_tx_eop[l], l,
                         expected[port][0].data, expected[port][0].first, expected[port][0].last));
          tx_lost[port] = 1'b1;
        end else begin
          void'(expected[port].pop_front());
        end
      end
      tx_words[port]++;
      if (lane_tx_eop[l] === 1'b1) begin
        tx_open[port] = 1'b0;
        tx_packets[port]++;
        ended = 1'b1;
      end
    end

    if (tx_open[port] && stopped)
      fail($sformatf("cycle %0d port %0d: column inside a packet ends at lane %0d", cycle, port, base + first_empty));
  endfunction

  // The second reset falls once every port has sent a packet and is inside
  // the next one, and port 0 has sent two columns of it.
  function automatic void plan_change();
    int code = width_code;
    bit all_open = 1'b1;
    for (int p = 0; p < 4 / lanes_of(code); p++)
      all_open &= tx_open[p] && tx_packets[p] > 0;
    if (!(all_open && tx_words[0] >= 2 * lanes_of(code)) && cycle < acted + TRAFFIC_DELAY + CHANGE_BY)
      return;
    if (!all_open)
      fail($sformatf("cycle %0d: the ports were not all inside a second packet within %0d cycles of traffic", cycle, CHANGE_BY));
    change_low = cycle + 1;
    change_last = change_low + change_cycles - 1;
    change_acted = change_low + RESET_STAGES;
    last_low = change_last;
    ready_by = last_low + RESET_STAGES + CLEAR_CYCLES + READY_MARGIN;
    last_cycle = last_low + RESET_STAGES + idle_cycles;
  endfunction

  function automatic void check_traffic();
    int code = current_code();
    if (cycle < acted)
      return;

    // The reset acts: every port in the new width, nothing open, nothing expected
    if (cycle == change_acted) begin
      for (int p = 0; p < 4; p++) begin
        tx_open[p] = 1'b0;
        tx_held[p] = 1'b0;
        tx_lost[p] = 1'b0;
        expected[p].delete();
      end
      xbar_queue.delete();
      xbar_offered = 1'b0;
      new_left = NEW_PACKETS * (4 / lanes_of(new_width));
      next_port = 0;
    end
    if (change_acted >= 0 && cycle >= change_acted && cycle <= change_acted + QUIET_CYCLES &&
        lane_tx_valid !== 4'b0000)
      fail($sformatf("cycle %0d: lane_tx_valid %b after the reset acted", cycle, lane_tx_valid));

    for (int p = 0; p < 4 / lanes_of(code); p++)
      watch_port(p, code);
    if (change_low < 0 && cycle >= acted + TRAFFIC_DELAY)
      plan_change();
  endfunction

  // Words are offered up to the edge where the second reset acts, as the
  // crossbar's station would, and the new width's packets after a quiet spell.
  task automatic drive_traffic(int next);
    bit offer;
    if (xbar_offered && xbar_accepted)
      void'(xbar_queue.pop_front());
    xbar_offered = 1'b0;
    lane_tx_ready = tx_ready;
    if (next <= acted + TRAFFIC_DELAY)
      return;

    if (change_acted < 0 || next <= change_acted) begin
      while (xbar_queue.size() < 4) begin
        queue_packet(next_port, random_range(SHORTEST_OLD, LONGEST));
        next_port = (next_port + 1) % (4 / lanes_of(width_code));
      end
    end else if (next > change_acted + QUIET_CYCLES) begin
      while (xbar_queue.size() < 4 && new_left > 0) begin
        queue_packet(next_port, random_range(2, LONGEST));
        next_port = (next_port + 1) % (4 / lanes_of(new_width));
        new_left--;
      end
    end else begin
      return;
    end

    offer = xbar_queue.size() > 0;
    if (offer) begin
      xbar_rx_valid = 1'b1;
      xbar_rx_data = xbar_queue[0].data;
      xbar_rx_side = xbar_queue[0].side;
      xbar_offered = 1'b1;
      xbar_accepted = xbar_rx_ready === 1'b1;
    end
  endtask

  // INPUTS
  // Lanes idle, every sink ready, no requests, scan off, bridge idle.
  task automatic drive_idle(int next);
    lane_rx_data = '0;
    lane_rx_valid = '0;
    lane_rx_sop = '0;
    lane_rx_eop = '0;
    lane_tx_ready = '1;
    bridge_outer_in = '0;
    bridge_spine_in = '0;
    xbar_tx_ready = 1'b1;
    xbar_rx_data = '0;
    xbar_rx_side = '0;
    xbar_rx_valid = 1'b0;
    cfg_group_id = 3'(group);
    cfg_width_map = (change_low >= 0 && next >= change_low) ? {6{2'(new_width)}} : {6{2'(width_code)}};
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_kind = 1'b0;
    cfg_req_port = '0;
    cfg_req_dest = '0;
    cfg_req_wdata = '0;
    cfg_done_valid = 1'b0;
    cfg_done_port = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = skip_reset || ((next < first_low || next > first_low + reset_cycles - 1) &&
                           (next < change_low || next > change_last));
  endtask

  // An input left unknown on purpose, to show the bench failing.
  task automatic drive_unknown();
    case (unknown_input)
      "": ;
      "lane_rx_valid": lane_rx_valid = 'x;
      "lane_rx_sop": lane_rx_sop = 'x;
      "lane_tx_ready": lane_tx_ready = 'x;
      "xbar_tx_ready": xbar_tx_ready = 1'bx;
      "xbar_rx_valid": xbar_rx_valid = 1'bx;
      "cfg_width_map": cfg_width_map = 'x;
      "cfg_req_valid": cfg_req_valid = 1'bx;
      "cfg_done_valid": cfg_done_valid = 1'bx;
      "scan_en": scan_en = 1'bx;
      "rst_n": rst_n = 1'bx;
      default: ;
    endcase
  endtask

  // One request at a time, each after the answer to the one before.
  task automatic drive_access();
    access_t access;
    if (skip_reset || unknown_input != "" || cycle < ready_by || access_open ||
        access_next >= accesses.size())
      return;
    access = accesses[access_next];
    cfg_req_valid = 1'b1;
    cfg_req_write = access.write;
    cfg_req_kind = access.kind;
    cfg_req_port = access.port;
    cfg_req_dest = access.dest;
    cfg_req_wdata = access.wdata;
    access_open = 1'b1;
    access_issued = cycle;
  endtask

  function automatic void check_answer();
    access_t access;
    if (cfg_rsp_valid !== 1'b1) begin
      if (access_open && cycle - access_issued > ANSWER_CYCLES) begin
        fail($sformatf("cycle %0d: no answer to the %s within %0d cycles", cycle,
                       accesses[access_next].what, ANSWER_CYCLES));
        access_open = 1'b0;
        access_next++;
      end
      return;
    end
    if (!access_open) begin
      fail($sformatf("cycle %0d: cfg_rsp_valid high with no request", cycle));
      return;
    end
    access = accesses[access_next];
    if (((cfg_rsp_data ^ access.answer) & access.mask) != 0 || $isunknown(cfg_rsp_data & access.mask))
      fail($sformatf("cycle %0d: cfg_rsp_data %04h for the %s, expected %04h under mask %04h", cycle,
                     cfg_rsp_data, access.what, access.answer, access.mask));
    access_open = 1'b0;
    access_next++;
  endfunction

  // OUTPUT CHECKS
  task automatic check_outputs();
    // The bridge registers have no reset, and their inputs are known from the start.
    if (cycle >= 1) begin
      check_known("bridge_outer_out", bridge_outer_out, 136);
      check_known("bridge_spine_out", bridge_spine_out, 136);
    end
    if (cycle < acted)
      return;

    // Control outputs
    check_known("lane_rx_ready", lane_rx_ready, 4);
    check_known("lane_tx_valid", lane_tx_valid, 4);
    check_known("lane_tx_sop", lane_tx_sop, 4);
    check_known("lane_tx_eop", lane_tx_eop, 4);
    check_known("lane_tx_error", lane_tx_error, 4);
    check_known("xbar_tx_valid", xbar_tx_valid, 1);
    check_known("xbar_tx_side[15] start", xbar_tx_side[15], 1);
    check_known("xbar_tx_side[14] end", xbar_tx_side[14], 1);
    check_known("xbar_tx_side[13:12] lane words", xbar_tx_side[13:12], 2);
    check_known("xbar_tx_side[11:9] destination port", xbar_tx_side[11:9], 3);
    check_known("xbar_tx_side[8:7] egress port", xbar_tx_side[8:7], 2);
    check_known("xbar_tx_side[6:4] source port", xbar_tx_side[6:4], 3);
    check_known("xbar_tx_side[3:2] source ingress port", xbar_tx_side[3:2], 2);
    check_known("xbar_tx_side[1] detour", xbar_tx_side[1], 1);
    check_known("xbar_tx_side[0] route valid or bad", xbar_tx_side[0], 1);
    check_known("xbar_rx_ready", xbar_rx_ready, 1);
    check_known("cfg_rsp_valid", cfg_rsp_valid, 1);

    // Data outputs
    for (int l = 0; l < 4; l++)
      check_data($sformatf("lane_tx_data lane %0d", l), lane_tx_data[32 * l +: 32], 32, lane_tx_valid[l]);
    check_data("xbar_tx_data", xbar_tx_data, 128, xbar_tx_valid);
    check_data("cfg_rsp_data", cfg_rsp_data, 16, cfg_rsp_valid);

    // Nothing leaves an idle core
    if (traffic)
      check_traffic();
    else if (lane_tx_valid !== 4'b0000 && !$isunknown(lane_tx_valid))
      fail($sformatf("cycle %0d: lane_tx_valid %b in an idle core", cycle, lane_tx_valid));
    if (xbar_tx_valid === 1'b1)
      fail($sformatf("cycle %0d: xbar_tx_valid high in an idle core", cycle));
    check_answer();

    // Ready during reset and table clearing, then on every lane
    if (cycle < last_low + RESET_STAGES + CLEAR_CYCLES && lane_rx_ready !== 4'b0000 &&
        !$isunknown(lane_rx_ready))
      fail($sformatf("cycle %0d: lane_rx_ready %b during reset or table clearing", cycle, lane_rx_ready));
    if (cycle >= ready_by && lane_rx_ready !== 4'b1111 && !$isunknown(lane_rx_ready))
      fail($sformatf("cycle %0d: lane_rx_ready %b in an idle core after table clearing", cycle, lane_rx_ready));
    if (ready_rise < 0 && lane_rx_ready === 4'b1111)
      ready_rise = cycle;
  endtask

  // ASSERTIONS
  // The design's assertions judge state that means nothing before the reset
  // has acted, so they are switched on only then, and never without a reset.
  always @(posedge clk)
    if (cycle + 1 == acted && !skip_reset)
      $asserton;

  // CYCLES
  // Outputs are read and inputs driven at the falling edge. Cycle n is the
  // half period after rising edge n.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (traffic)
      for (int l = 0; l < 4; l++)
        tx_ready[l] = random_range(0, 99) < READY_PERCENT;
    if (cycle > 0)
      check_outputs();
    drive_idle(cycle + 1);
    if (traffic)
      drive_traffic(cycle + 1);
    drive_unknown();
    drive_access();
    if (cycle >= last_cycle)
      finish_run();
  end

  // END OF RUN
  function automatic void finish_run();
    foreach (unknown_order[i]) begin
      string name = unknown_order[i];
      fail($sformatf("%s unknown in %0d cycles, first cycle %0d, last cycle %0d", name,
                     unknown_cycles[name], first_unknown[name], last_unknown[name]));
    end
    if (!skip_reset && unknown_input == "" && access_next < accesses.size())
      fail($sformatf("%0d of %0d configuration accesses not answered by cycle %0d",
                     accesses.size() - access_next, accesses.size(), cycle));
    if (!skip_reset && unknown_input == "")
      $display("%0d of %0d configuration accesses answered", access_next, accesses.size());
    if (traffic) begin
      for (int p = 0; p < 4; p++)
        if (expected[p].size() > 0)
          fail($sformatf("port %0d: %0d lane words of the new width never sent", p, expected[p].size()));
      if (change_low >= 0)
        $display("width code %0d to %0d with rst_n low in cycles %0d to %0d, reset acted at cycle %0d, %0d packets",
                 width_code, new_width, change_low, change_last, change_acted, packets_sent);
    end
    if (report_lines > REPORT_LINES)
      $display("%0d more unknown outputs not printed cycle by cycle", report_lines - REPORT_LINES);
    if (skip_reset)
      $display("rst_n held high, reset skipped, outputs checked from cycle %0d", acted);
    else
      $display("rst_n low in cycles %0d to %0d, reset acted at cycle %0d, checked to cycle %0d",
               first_low, first_low + reset_cycles - 1, acted, last_cycle);
    if (ready_rise >= 0)
      $display("lane_rx_ready high on every lane from cycle %0d, %0d cycles after the last reset cycle",
               ready_rise, ready_rise - last_low - RESET_STAGES);
    $display("width code %0d, group %0d%s", width_code, group,
             unknown_input == "" ? "" : {", ", unknown_input, " left unknown"});
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("four-state reset bench failed");
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    $assertoff;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 600;
    if (!$value$plusargs("width=%d", width_code))
      width_code = 0;
    if (!$value$plusargs("group=%d", group))
      group = 1;
    traffic = $value$plusargs("new_width=%d", new_width);
    if (!$value$plusargs("change_cycles=%d", change_cycles))
      change_cycles = 1;
    if (!$value$plusargs("unknown_input=%s", unknown_input))
      unknown_input = "";
    skip_reset = $test$plusargs("skip_reset");

    first_low = PRE_RESET_CYCLES + 1;
    last_low = first_low + reset_cycles - 1;
    acted = first_low + RESET_STAGES;
    ready_by = last_low + RESET_STAGES + CLEAR_CYCLES + READY_MARGIN;
    last_cycle = last_low + RESET_STAGES + idle_cycles;
    if (reset_cycles < 1 || width_code < 0 || width_code > 3 || group < 0 || group > 5 ||
        idle_cycles < CLEAR_CYCLES + READY_MARGIN + 100 ||
        (traffic && (new_width < 0 || new_width > 2 || change_cycles < 1 || skip_reset || unknown_input != "")))
      fail("plusargs out of range");
    case (unknown_input)
      "", "lane_rx_valid", "lane_rx_sop", "lane_tx_ready", "xbar_tx_ready", "xbar_rx_valid",
      "cfg_width_map", "cfg_req_valid", "cfg_done_valid", "scan_en", "rst_n": ;
      default: fail({"no input named ", unknown_input, " can be left unknown"});
    endcase

    // The answer to every write is 0, and a route byte or a count is read into the low bits.
    accesses.push_back('{1'b1, 1'b0, 2'd0, 8'h5A, 8'hE6, 16'h0000, 16'hFFFF, "route byte write"});
    accesses.push_back('{1'b0, 1'b0, 2'd0, 8'h5A, 8'h00, 16'h00E6, 16'hFFFF, "route byte read"});
    accesses.push_back('{1'b0, 1'b0, 2'd3, 8'h5A, 8'h00, 16'h0000, 16'hFF80, "cleared route byte read"});
    accesses.push_back('{1'b0, 1'b1, 2'd0, 8'h00, 8'h00, 16'h0000, 16'hFFFF, "drop counter read"});
    accesses.push_back('{1'b1, 1'b1, 2'd0, 8'h00, 8'h00, 16'h0000, 16'hFFFF, "drop counter clear"});

    cycle = 0;
    ready_rise = -1;
    drive_idle(1);
    drive_unknown();
  end

endmodule
