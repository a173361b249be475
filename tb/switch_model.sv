package switch_model_pkg;

  import switch_tb_pkg::*;

  // REGISTER OFFSETS
  localparam int REG_DEVICE_IDENTITY = 24'h000000;
  localparam int REG_FEATURES = 24'h000010;
  localparam int REG_PORT_INFO = 24'h000014;
  localparam int REG_DEST_LIMIT = 24'h000034;
  localparam int REG_COMPONENT_TAG = 24'h00006C;
  localparam int REG_ROUTE_PORT = 24'h010000;
  localparam int REG_ROUTE_DEST = 24'h010004;
  localparam int REG_ROUTE_ENTRY = 24'h010008;
  localparam int REG_GROUP_WIDTH = 24'h01000C;
  localparam int REG_TIME_TO_LIVE = 24'h010010;
  localparam int REG_MAINT_DROPS = 24'h010014;
  localparam int REG_PORT_DROPS = 24'h010100;

  // MAINTENANCE TYPES
  localparam int TTYPE_READ = 0;
  localparam int TTYPE_WRITE = 1;
  localparam int TTYPE_READ_RESPONSE = 2;
  localparam int TTYPE_WRITE_RESPONSE = 3;
  localparam int TTYPE_PORT_WRITE = 4;

  class expected;
    word_t words[$];
    word_t masks[$];
    bit optional;     // may never arrive
    bit may_error;    // a bad packet: only a prefix ended by lane_tx_error may arrive
    bit whole_prefix; // its end word, when it arrives, is the last word of the prefix
    int source;
    int target;
    int issue_cycle;
    string what;
    packet origin;    // the packet as offered at ingress, for its start rules
    packet request;   // the request that a response answers
  endclass

  class switch_model;
    int width_code[GROUPS];
    bit [7:0] route_table[GROUPS][256][4];
    bit route_written[GROUPS][256][4];
    bit [31:0] component_tag;
    int route_port_select;
    int route_dest_select;
    int time_to_live;
    int maint_drops;
    int port_drops[PORTS];
    expected pending[PORTS * PORTS][$];      // by source * PORTS + target
    string failures[$];
    int delivered;
    int served;
    expected last_match;

    function void reset(bit [11:0] mode);
      for (int g = 0; g < GROUPS; g++)
        width_code[g] = int'(mode[2*g +: 2]);
      for (int g = 0; g < GROUPS; g++)
        for (int d = 0; d < 256; d++)
          for (int p = 0; p < 4; p++) begin
            route_table[g][d][p] = 8'h00;
            route_written[g][d][p] = 1'b0;
          end
      component_tag = 0;
      route_port_select = 0;
      route_dest_select = 0;
      time_to_live = 16'h0400;
      maint_drops = 0;
      for (int n = 0; n < PORTS; n++)
        port_drops[n] = 0;
      for (int i = 0; i < PORTS * PORTS; i++)
        pending[i] = {};
    endfunction

    function int lanes_of_port(int n);
      return lanes_of(width_code[n / 4]);
    endfunction

    function bit port_exists(int n);
      return (n % 4) < ports_of(width_code[n / 4]);
    endfunction

    function bit route_usable(bit [7:0] route);
      int group = int'(route[4:2]);
      if (!route[7] || group >= GROUPS)
        return 1'b0;
      return int'(route[1:0]) < ports_of(width_code[group]);
    endfunction

    function int route_target(bit [7:0] route);
      return 4 * int'(route[4:2]) + int'(route[1:0]);
    endfunction

    function bit cut_through(int source, int target);
      return lanes_of_port(target) <= lanes_of_port(source);
    endfunction

    function void count_port_drop(int n);
      if (port_drops[n] < 65535)
        port_drops[n]++;
    endfunction

    function void count_maint_drop();
      if (maint_drops < 65535)
        maint_drops++;
    endfunction

    function void enqueue(int source, int target, word_t words[$], int cycle, string what);
      expected item = new();
      expected queue[$];
      item.words = words;
      for (int i = 0; i < words.size(); i++)
        item.masks.push_back(32'hFFFF_FFFF);
      item.source = source;
      item.target = target;
      item.issue_cycle = cycle;
      item.what = what;
      // A queue in an array is changed through a copy: the simulator pushed a method call
      // on the element onto an empty temporary.
      queue = pending[source * PORTS + target];
      queue.push_back(item);
      pending[source * PORTS + target] = queue;
      last_match = item;
    endfunction

    // REGISTERS
    function bit [31:0] register_read(int offset, int source, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      case (offset)
        REG_DEVICE_IDENTITY: return 32'h0000_FFFF;
        REG_FEATURES: return 32'h1000_0000;
        REG_PORT_INFO: return {16'h0, 8'd24, 8'(source)};
        REG_DEST_LIMIT: return 32'h0000_00FF;
        REG_COMPONENT_TAG: return component_tag;
        REG_ROUTE_PORT: return 32'(route_port_select);
        REG_ROUTE_DEST: return 32'(route_dest_select);
        REG_ROUTE_ENTRY: begin
          int g = route_port_select / 4;
          int p = route_port_select % 4;
          // A cleared entry is only known to be invalid.
          if (!route_written[g][route_dest_select][p])
            mask = 32'h0000_0080;
          return 32'(route_table[g][route_dest_select][p]);
        end
        REG_GROUP_WIDTH: begin
          bit [31:0] value = 0;
          for (int g = 0; g < GROUPS; g++)
            value[2*g +: 2] = 2'(width_code[g]);
          return value;
        end
        REG_TIME_TO_LIVE: return 32'(time_to_live);
        REG_MAINT_DROPS: return 32'(maint_drops);
        default: begin
          if (offset >= REG_PORT_DROPS && offset < REG_PORT_DROPS + 4 * PORTS && offset % 4 == 0)
            return 32'(port_drops[(offset - REG_PORT_DROPS) / 4]);
          return 0;
        end
      endcase
    endfunction

    function void register_write(int offset, bit [31:0] data);
      case (offset)
        REG_COMPONENT_TAG: component_tag = data;
        REG_ROUTE_PORT: route_port_select = int'(data[4:0]);
        REG_ROUTE_DEST: route_dest_select = int'(data[7:0]);
        REG_ROUTE_ENTRY: begin
          int g = route_port_select / 4;
          int p = route_port_select % 4;
          route_table[g][route_dest_select][p] = data[7:0];
          route_written[g][route_dest_select][p] = 1'b1;
        end
        REG_TIME_TO_LIVE: time_to_live = int'(data[15:0]);
        REG_MAINT_DROPS: maint_drops = 0;
        default: begin
          if (offset >= REG_PORT_DROPS && offset < REG_PORT_DROPS + 4 * PORTS && offset % 4 == 0)
            port_drops[(offset - REG_PORT_DROPS) / 4] = 0;
        end
      endcase
    endfunction

    // MAINTENANCE UNIT
    function void maintenance(packet p, int source, bit [7:0] route, int cycle);
      int length = p.words.size();
      word_t header = p.words[0];
      word_t command;
      int ttype;
      int size;
      int hop;

      if (length > MAINT_MAX_WORDS || length < 3) begin
        count_maint_drop();
        return;
      end
      if (packet_crc(p.words) != p.words[length - 1][15:0]) begin
        count_maint_drop();
        return;
      end

      command = p.words[1];
      ttype = int'(command[31:28]);
      size = int'(command[27:24]);
      hop = int'(command[15:8]);

      if (hop != 0) begin
        word_t forward[$];
        if (!route_usable(route) || p.lost_to_ttl || time_to_live == 0) begin
          count_maint_drop();
          return;
        end
        forward = p.words;
        forward[1][15:8] = 8'(hop - 1);
        forward[length - 1][15:0] = packet_crc(forward);
        enqueue(source, route_target(route), forward, cycle, "maintenance forward");
        return;
      end

      if (size == 0 && ((ttype == TTYPE_READ && length == 4) || (ttype == TTYPE_WRITE && length == 5))) begin
        word_t response[$];
        bit [31:0] data = 0;
        bit [31:0] mask = 32'hFFFF_FFFF;
        int offset = int'(p.words[2][23:0]);
        response.push_back({6'd0, 2'd0, header[23:22], 2'd0, 4'd8, header[7:0], header[15:8]});
        if (ttype == TTYPE_READ) begin
          data = register_read(offset, source, mask);
          response.push_back({4'(TTYPE_READ_RESPONSE), 4'd0, command[23:16], 8'hFF, 8'h00});
          response.push_back(data);
        end else begin
          register_write(offset, p.words[3]);
          response.push_back({4'(TTYPE_WRITE_RESPONSE), 4'd0, command[23:16], 8'hFF, 8'h00});
        end
        response.push_back(32'h0);
        response[response.size() - 1][15:0] = packet_crc(response);
        served++;
        // The response to a write of the time to live may go by the old value or the new one.
        if (ttype == TTYPE_WRITE && offset == REG_TIME_TO_LIVE) begin
          enqueue(source, source, response, cycle, "write response");
          last_match.optional = 1'b1;
          return;
        end
        if (time_to_live == 0) begin
          count_maint_drop();
          return;
        end
        enqueue(source, source, response, cycle, ttype == TTYPE_READ ? "read response" : "write response");
        last_match.request = p;
        if (mask != 32'hFFFF_FFFF) begin
          last_match.masks[2] = mask;
          last_match.masks[3] = 32'hFFFF_0000;
        end
        return;
      end

      count_maint_drop();
    endfunction

    // INGRESS
    // Called when the packet's first word is presented, which for every test is the order
    // in which header parse and the maintenance unit see it.
    function void ingress(packet p, int cycle);
      int source = p.source;
      int group = source / 4;
      word_t header = p.words[0];
      bit [7:0] route = route_table[group][int'(header[15:8])][source % 4];
      bit maintenance_packet = header[19:16] == 4'd8;

      if (p.bad()) begin
        count_port_drop(source);
        if (!maintenance_packet && route_usable(route) && cut_through(source, route_target(route))) begin
          word_t prefix[$];
          int limit = p.words.size();
          if (limit > MAX_WORDS)
            limit = MAX_WORDS;
          if (p.pause_after > 0 && p.pause_cycles >= TIMEOUT_CYCLES)
            limit = p.pause_after;
          for (int i = 0; i < limit; i++)
            prefix.push_back(p.words[i]);
          enqueue(source, route_target(route), prefix, cycle, "bad cut-through packet");
          last_match.optional = 1'b1;
          last_match.may_error = 1'b1;
          last_match.whole_prefix = p.words.size() > MAX_WORDS && !p.no_eop && p.pause_after == 0;
        end
        return;
      end

      if (maintenance_packet) begin
        maintenance(p, source, route, cycle);
        return;
      end

      if (!route_usable(route)) begin
        count_port_drop(source);
        return;
      end
      enqueue(source, route_target(route), p.words, cycle, p.what);
      last_match.origin = p;
    endfunction

    // EGRESS
    function bit fits(expected item, delivery d);
      if (d.error) begin
        int compared = d.words.size() - 1;
        if (!item.may_error || d.words.size() - 1 > item.words.size())
          return 1'b0;
        // An over-length packet that arrived whole ends on its 69th lane word, which is kept.
        if (item.whole_prefix && d.words.size() == item.words.size())
          compared = d.words.size();
        for (int k = 0; k < compared; k++)
          if (d.words[k] != item.words[k])
            return 1'b0;
        return 1'b1;
      end
      if (item.may_error || d.words.size() != item.words.size())
        return 1'b0;
      for (int k = 0; k < d.words.size(); k++)
        if (((d.words[k] ^ item.words[k]) & item.masks[k]) != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void fail(string text);
      failures.push_back(text);
    endfunction

    function string take_failure();
      string text = failures[0];
      failures.delete(0);
      return text;
    endfunction

    function string show(word_t words[$]);
      string text = "";
      for (int i = 0; i < words.size() && i < 6; i++)
        text = {text, $sformatf(" %08h", words[i])};
      if (words.size() > 6)
        text = {text, $sformatf(" ... (%0d words)", words.size())};
      return text;
    endfunction

    function expected deliver(delivery d);
      int target = d.port;
      for (int s = 0; s < PORTS; s++) begin
        int key = s * PORTS + target;
        for (int i = 0; i < pending[key].size(); i++) begin
          expected item = pending[key][i];
          if (fits(item, d)) begin
            expected queue[$] = pending[key];
            for (int j = 0; j <= i; j++)
              queue.delete(0);
            pending[key] = queue;
            delivered++;
            if (d.gap && !d.error)
              fail($sformatf("cycle %0d port %0d: lane_tx_valid fell inside a packet from port %0d (%s)",
                             d.end_cycle, target, s, item.what));
            return item;
          end
          if (!item.optional)
            break;
        end
      end
      // Find the fault and skip past it, so that one fault is reported once
      for (int s = 0; s < PORTS; s++) begin
        int key = s * PORTS + target;
        for (int i = 0; i < pending[key].size(); i++) begin
          expected item = pending[key][i];
          bit cut_short = d.error && !item.may_error && d.words.size() - 1 <= item.words.size();
          if (cut_short)
            for (int k = 0; k < d.words.size() - 1; k++)
              if (d.words[k] != item.words[k])
                cut_short = 1'b0;
          if (cut_short || fits(item, d)) begin
            expected queue[$] = pending[key];
            if (cut_short)
              fail($sformatf("cycle %0d port %0d: %s from port %0d (%0d words, sent in cycle %0d) ended with lane_tx_error after %0d words",
                             d.end_cycle, target, item.what, s, item.words.size(), item.issue_cycle,
                             d.words.size()));
            else
              fail($sformatf("cycle %0d port %0d: %s from port %0d (sent in cycle %0d) arrived ahead of %0d packets sent before it",
                             d.end_cycle, target, item.what, s, item.issue_cycle, i));
            for (int j = 0; j <= i; j++)
              queue.delete(0);
            pending[key] = queue;
            return item;
          end
        end
      end
      fail($sformatf("cycle %0d port %0d: unexpected packet, error %0d, words %s", d.end_cycle, target,
                     d.error, show(d.words)));
      for (int s = 0; s < PORTS; s++)
        if (pending[s * PORTS + target].size() > 0)
          fail($sformatf("  first expected from port %0d: %s, words %s", s, pending[s * PORTS + target][0].what,
                         show(pending[s * PORTS + target][0].words)));
      return null;
    endfunction

    function bit starts_pending(int target, word_t words[$]);
      for (int s = 0; s < PORTS; s++) begin
        int key = s * PORTS + target;
        for (int i = 0; i < pending[key].size(); i++) begin
          expected item = pending[key][i];
          bit same = words.size() <= item.words.size();
          for (int k = 0; k < words.size() && same; k++)
            if (((words[k] ^ item.words[k]) & item.masks[k]) != 0)
              same = 1'b0;
          if (same)
            return 1'b1;
          if (!item.optional)
            break;
        end
      end
      return 1'b0;
    endfunction

    function int required();
      int count = 0;
      for (int key = 0; key < PORTS * PORTS; key++)
        for (int i = 0; i < pending[key].size(); i++)
          if (!pending[key][i].optional)
            count++;
      return count;
    endfunction

    function int required_between(int source, int target);
      int count = 0;
      for (int i = 0; i < pending[source * PORTS + target].size(); i++)
        if (!pending[source * PORTS + target][i].optional)
          count++;
      return count;
    endfunction

    function void report_missing(int limit);
      int shown = 0;
      for (int key = 0; key < PORTS * PORTS; key++)
        for (int i = 0; i < pending[key].size(); i++) begin
          expected item = pending[key][i];
          if (!item.optional && shown < limit) begin
            fail($sformatf("missing %s from port %0d to port %0d, sent in cycle %0d, %0d words, header %08h",
                           item.what, item.source, item.target, item.issue_cycle, item.words.size(),
                           item.words[0]));
            shown++;
          end
        end
    endfunction

    function void make_optional();
      for (int key = 0; key < PORTS * PORTS; key++)
        for (int i = 0; i < pending[key].size(); i++) begin
          expected item = pending[key][i];
          item.optional = 1'b1;
        end
    endfunction

    function void clear_optional();
      for (int key = 0; key < PORTS * PORTS; key++) begin
        expected kept[$];
        for (int i = 0; i < pending[key].size(); i++)
          if (!pending[key][i].optional)
            kept.push_back(pending[key][i]);
        pending[key] = kept;
      end
    endfunction
  endclass

endpackage
