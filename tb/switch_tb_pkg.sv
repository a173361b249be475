package switch_tb_pkg;

  // SIZES
  localparam int GROUPS = 6;
  localparam int PORTS = 24;
  localparam int MAX_WORDS = 69;
  localparam int MAINT_MAX_WORDS = 21;
  localparam int TIMEOUT_CYCLES = 64;
  localparam int DEST_BASE = 8'h40;     // destination ID of switch port n is DEST_BASE + n
  localparam int SWITCH_ID = 8'hFE;     // destination ID used for the switch's own maintenance
  localparam int SOURCE_BASE = 8'h80;   // source ID of a packet sent on switch port n

  // LANE PATTERNS
  localparam int PATTERN_FULL = 0;
  localparam int PATTERN_RATE = 1;
  localparam int PATTERN_RANDOM = 2;
  localparam int PATTERN_LOW = 3;

  typedef bit [31:0] word_t;

  function automatic int lanes_of(int code);
    if (code == 0)
      return 4;
    if (code == 1)
      return 2;
    return 1;
  endfunction

  function automatic int ports_of(int code);
    return 4 / lanes_of(code);
  endfunction

  // CRC-16
  function automatic bit [15:0] crc_byte(bit [15:0] crc, bit [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  // Covers every byte ahead of the CRC field, including the zero half of the last word.
  function automatic bit [15:0] packet_crc(word_t words[$]);
    bit [15:0] crc = 16'hFFFF;
    int last = words.size() - 1;
    for (int i = 0; i < last; i++) begin
      word_t word = words[i];
      if (i == 0)
        word[31:26] = 6'd0;
      for (int b = 3; b >= 0; b--)
        crc = crc_byte(crc, word[8*b +: 8]);
    end
    crc = crc_byte(crc, words[last][31:24]);
    crc = crc_byte(crc, words[last][23:16]);
    return crc;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus equal in every simulator.
  class rng;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction
  endclass

  class lane_pattern;
    int mode;
    int percent;
    int accumulator;
    int numerator = 724;
    int denominator = 1000;
    rng random;

    function new(int mode_value, int seed);
      mode = mode_value;
      percent = 50;
      random = new(seed);
      accumulator = random.range(0, 999);
    endfunction

    function bit next();
      case (mode)
        PATTERN_FULL:
          return 1'b1;
        PATTERN_RATE: begin
          accumulator += numerator;
          if (accumulator >= denominator) begin
            accumulator -= denominator;
            return 1'b1;
          end
          return 1'b0;
        end
        PATTERN_RANDOM:
          return random.range(0, 99) < percent;
        default:
          return 1'b0;
      endcase
    endfunction
  endclass

  // PACKETS
  class packet;
    word_t words[$];
    int source;
    int id;
    string what;
    bit no_eop;           // the next start cuts it
    int pause_after;      // lane words sent before the link stops
    int pause_cycles;
    int gap_before;
    int not_before;       // earliest start cycle
    bit lost_to_ttl;      // a forward that the time to live must drop
    int start_cycle;
    int start_lane;
    int end_cycle;        // its last lane word presented
    int delivered_cycle;  // its first lane word on lane_tx, or its response's

    function new();
      start_cycle = -1;
      end_cycle = -1;
      delivered_cycle = -1;
    endfunction

    function bit bad();
      return no_eop || words.size() > MAX_WORDS || words.size() == 1 ||
             (pause_after > 0 && pause_cycles >= TIMEOUT_CYCLES);
    endfunction
  endclass

  class delivery;
    word_t words[$];
    int port;
    bit error;
    int error_lane;
    bit gap;
    int start_cycle;
    int end_cycle;
  endclass

  // RECEIVE DRIVER
  class lane_driver;
    int port;
    int lanes;
    packet queue[$];
    packet current;
    packet started[$];
    int position;
    int pause_left;
    bit pause_taken;
    int idle_left;
    int words_sent;
    int wide_words_sent;  // 128-bit words that the lane words fill
    int ready_stalls;     // cycles in which a start waited for ready

    function new(int port_number, int lane_count);
      port = port_number;
      lanes = lane_count;
    endfunction

    function void abort();
      queue.delete();
      started.delete();
      current = null;
      pause_left = 0;
      idle_left = 0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    function bit busy();
      return current != null;
    endfunction

    function void add(packet p);
      queue.push_back(p);
    endfunction

    function packet take_started();
      packet p = started[0];
      started.delete(0);
      return p;
    endfunction

    // 128-bit words of the open packet, from word first on, that the lanes of this cycle
    // complete. The driver's state is left as it is.
    function int words_completed(bit avail[4], int first);
      int next = position;
      int count = 0;
      if (current == null || pause_left > 0)
        return 0;
      for (int k = 0; k < lanes && next < current.words.size(); k++) begin
        if (!avail[k])
          continue;
        next++;
        if ((next % 4 == 0 || next == current.words.size()) && (next - 1) / 4 >= first)
          count++;
      end
      return count;
    endfunction

    function void step(int cycle, bit avail[4], bit ready_prev, output word_t data[4],
                       output bit valid[4], output bit sop[4], output bit eop[4]);
      int starts = 0;
      for (int k = 0; k < 4; k++) begin
        data[k] = '0;
        valid[k] = 1'b0;
        sop[k] = 1'b0;
        eop[k] = 1'b0;
      end

      if (pause_left > 0) begin
        pause_left--;
        return;
      end
      if (current == null && idle_left > 0) begin
        idle_left--;
        return;
      end

      for (int k = 0; k < lanes; k++) begin
        if (!avail[k])
          continue;
        if (current == null) begin
          if (queue.size() == 0)
            break;
          if (queue[0].not_before > cycle)
            break;
          if (queue[0].gap_before > 0) begin
            packet head = queue[0];
            idle_left = head.gap_before - 1;
            head.gap_before = 0;
            break;
          end
          if (!ready_prev) begin
            ready_stalls++;
            break;
          end
          if (starts == 2)
            break;
          current = queue.pop_front();
          position = 0;
          pause_taken = 1'b0;
          current.start_cycle = cycle;
          current.start_lane = k;
          started.push_back(current);
          starts++;
        end

        data[k] = current.words[position];
        valid[k] = 1'b1;
        sop[k] = position == 0;
        eop[k] = position == current.words.size() - 1 && !current.no_eop;
        if (position % 4 == 0)
          wide_words_sent++;
        position++;
        words_sent++;

        if (position == current.words.size()) begin
          current.end_cycle = cycle;
          current = null;
        end else if (current.pause_after == position && !pause_taken) begin
          pause_taken = 1'b1;
          pause_left = current.pause_cycles;
          break;
        end
      end
    endfunction
  endclass

  // TRANSMIT MONITOR
  class lane_monitor;
    int port;
    int lanes;
    bit active;
    bit gap;
    int start_cycle;
    word_t words[$];
    bit held;
    word_t held_data[4];
    bit [3:0] held_flags[4];
    delivery finished[$];
    string problems[$];
    int words_taken;
    int wide_words_taken;
    int packed_starts;    // starts above the first lane
    int open_ends;        // columns that end with a packet and leave lanes free

    function new(int port_number, int lane_count);
      port = port_number;
      lanes = lane_count;
    endfunction

    function void abandon();
      active = 1'b0;
      held = 1'b0;
      words.delete();
    endfunction

    function delivery take_finished();
      delivery d = finished[0];
      finished.delete(0);
      return d;
    endfunction

    function string take_problem();
      string text = problems[0];
      problems.delete(0);
      return text;
    endfunction

    function void report(int cycle, string text);
      problems.push_back($sformatf("cycle %0d port %0d: %s", cycle, port, text));
    endfunction

    function void step(int cycle, word_t data[4], bit valid[4], bit sop[4], bit eop[4],
                       bit error[4], bit ready);
      bit ended = 1'b0;        // the lane below carried an end of packet
      bit stopped = 1'b0;      // a lane below was not valid
      int first_empty = lanes; // the lowest lane that is not valid

      if (held) begin
        for (int k = 0; k < lanes; k++) begin
          if (data[k] != held_data[k] || {valid[k], sop[k], eop[k], error[k]} != held_flags[k])
            report(cycle, $sformatf("lane %0d changed while the column waited for ready", k));
        end
      end
      held = 1'b0;

      for (int k = 0; k < lanes; k++)
        if (error[k] && !(valid[k] && eop[k]))
          report(cycle, $sformatf("lane_tx_error on lane %0d without end of packet", k));

      if (active && !valid[0])
        gap = 1'b1;

      if (!valid[0]) begin
        for (int k = 1; k < lanes; k++)
          if (valid[k])
            report(cycle, $sformatf("lane %0d valid while the first lane is not", k));
        return;
      end

      if (!ready) begin
        held = 1'b1;
        for (int k = 0; k < lanes; k++) begin
          held_data[k] = data[k];
          held_flags[k] = {valid[k], sop[k], eop[k], error[k]};
        end
        return;
      end

      for (int k = 0; k < lanes; k++) begin
        if (!valid[k]) begin
          if (!stopped)
            first_empty = k;
          stopped = 1'b1;
          continue;
        end
        if (stopped) begin
          report(cycle, $sformatf("lane %0d valid above a lane that is not", k));
          continue;
        end
        if (sop[k]) begin
          if (k != 0 && !ended)
            report(cycle, $sformatf("start of packet on lane %0d, neither the first lane nor just after an end", k));
          if (active)
            report(cycle, "start of packet inside a packet");
          if (k != 0)
            packed_starts++;
          active = 1'b1;
          gap = 1'b0;
          start_cycle = cycle;
          words.delete();
        end else if (!active) begin
          report(cycle, $sformatf("word on lane %0d outside a packet", k));
          continue;
        end
        ended = 1'b0;
        if (words.size() % 4 == 0)
          wide_words_taken++;
        words.push_back(data[k]);
        words_taken++;
        if (eop[k]) begin
          delivery d = new();
          d.words = words;
          d.port = port;
          d.error = error[k];
          d.error_lane = k;
          d.gap = gap;
          d.start_cycle = start_cycle;
          d.end_cycle = cycle;
          finished.push_back(d);
          words.delete();
          active = 1'b0;
          ended = 1'b1;
        end
      end

      if (ended && stopped)
        open_ends++;

      // A packet goes on in full columns or is ended with lane_tx_error.
      if (active && stopped)
        report(cycle, $sformatf("column inside a packet ends at lane %0d", first_empty));
    endfunction
  endclass

endpackage
