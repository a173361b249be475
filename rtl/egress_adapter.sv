// Egress port: its FIFO pointers in the banks, the word prefetch and the unpacking to lane columns.
module egress_adapter #(
  parameter int PORT = 0,
  parameter int MAX_LANES = 4,           // widest mode of this port
  parameter int DEPTH = 6,               // prefetch slots outside 1x, three in 1x
  parameter int PTR_BITS = 9             // word index in the largest FIFO of this port
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wide4,
  input  logic                   wide2,

  input  logic                   arrive,
  input  logic                   arrive_open,      // a packet of this port is arriving
  output logic                   arrive_bank,
  output logic [7:0]             arrive_addr,
  input  logic [1:0]             written,          // words of this port written into the banks this cycle

  output logic                   read_request,
  output logic                   read_bank,
  output logic [7:0]             read_addr,
  input  logic                   read_grant,
  output logic                   pair_request,     // 4x: the word after it as well
  output logic [7:0]             pair_addr,
  input  logic                   pair_grant,
  input  logic                   return_valid,
  input  logic                   return_pair,      // a second word returns, from the other bank
  input  logic [127:0]           incoming,         // the first bank word returned to this port
  input  logic [127:0]           even_word,        // 4x: both bank outputs
  input  logic [127:0]           odd_word,
  output logic [DEPTH-1:0]       slot_write,
  input  logic [127:0]           slot_value [DEPTH],

  input  logic                   head_valid,
  input  logic                   head_cut,
  input  logic                   head_done,
  input  logic                   head_bad,
  input  logic [1:0]             head_last,
  input  logic [4:0]             head_length,
  input  logic                   next_valid,
  input  logic                   next_cut,
  input  logic                   next_done,
  input  logic                   next_bad,
  input  logic [1:0]             next_last,
  input  logic [4:0]             next_length,
  input  logic                   third_valid,      // the packet after next
  input  logic                   third_cut,
  input  logic                   third_done,
  input  logic                   third_bad,
  input  logic [1:0]             third_last,
  input  logic [4:0]             third_length,
  output logic                   head_pop,
  output logic                   head_pop_two,

  input  logic                   column_load,
  output logic                   column_valid,
  output logic [MAX_LANES*32-1:0] column_data,
  output logic [MAX_LANES-1:0]   column_lanes,
  output logic [MAX_LANES-1:0]   column_sop,
  output logic [MAX_LANES-1:0]   column_eop,
  output logic [MAX_LANES-1:0]   column_error,

  output logic                   words_room,       // registered, see FIFO POINTERS
  output logic                   words_spare,
  output logic                   packet_room,
  output logic                   streaming         // the started head packet is still arriving
);

  localparam int WORD_MARGIN = 4;        // words that can arrive before a low ready takes effect, and one spare
  localparam int PACKET_WORDS = 18;      // 69 lane words
  localparam int SLOT_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int NARROW_DEPTH = 3;       // slots of a port in 1x
  localparam int CARRY_LANES = (MAX_LANES > 1) ? MAX_LANES - 1 : 1;

  logic four_lanes;
  logic two_lanes;
  logic [PTR_BITS-1:0] mask;

  logic [PTR_BITS-1:0] arrive_pointer;
  logic [PTR_BITS-1:0] written_pointer;
  logic [PTR_BITS-1:0] fetch_pointer;
  logic [PTR_BITS-1:0] frame_pointer;
  logic [PTR_BITS-1:0] arrive_next;
  logic [PTR_BITS-1:0] fetch_next;
  logic [PTR_BITS-1:0] occupancy;
  logic [PTR_BITS-1:0] written_in_packet;

  logic [SLOT_BITS-1:0]  depth_last;
  logic [COUNT_BITS-1:0] depth;
  logic                 interleave;
  logic [SLOT_BITS-1:0] write_order;     // slots in ring order, see PREFETCHED WORDS
  logic [SLOT_BITS-1:0] read_order;
  logic [SLOT_BITS-1:0] after_order;
  logic [SLOT_BITS-1:0] third_order;
  logic [SLOT_BITS-1:0] entry_write_index;
  logic [SLOT_BITS-1:0] entry_pair_index;
  logic [SLOT_BITS-1:0] entry_read_index;
  logic [SLOT_BITS-1:0] entry_after_index;
  logic [SLOT_BITS-1:0] entry_third_index;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] pending;
  logic [1:0]           returns;
  logic [1:0]           grants;
  logic [127:0]         word;
  logic [127:0]         stored_word;

  logic [127:0] second_word;
  logic [127:0] third_word;

  logic [4:0] word_number;               // of the head word in its packet, from 1
  logic       started;
  logic       last_word;
  logic       word_ready;
  logic       packet_complete;
  logic       complete_now;
  logic       next_complete;
  logic       after_complete;
  logic       later_complete;
  logic       settled;                   // every packet that has a descriptor is in the banks
  logic       third_complete;
  logic [5:0] length_both;
  logic [6:0] length_three;
  logic [COUNT_BITS:0] prefetched;
  logic       first_words;
  logic       released;
  logic       discard;
  logic       starved;
  logic       aborting;
  logic       advance;
  logic [1:0] word_done;
  logic       packet_done;

  logic [2:0] width;
  logic [1:0] offset;                    // lane words of the head word already sent
  logic [1:0] carry_count;
  logic       carry_end;                 // the carry holds the end of a finished packet
  logic       carry_error;
  logic [31:0] carry_data [CARRY_LANES];
  logic [2:0] full_left;
  logic [2:0] final_left;
  logic [2:0] head_left;
  logic [2:0] head_room;
  logic [2:0] head_rest;
  logic [2:0] follow_room;
  logic       head_start;
  logic       head_used;
  logic       head_fits;
  logic       head_retire;
  logic       head_ends;
  logic       follow_ready;
  logic       follow;
  logic       follow_single;
  logic [2:0] follow_count;
  logic       follow_fits;
  logic [2:0] follow_rest;
  logic       follow_retire;
  logic       follow_ends;
  logic [2:0] third_room;
  logic [2:0] third_from;                // lane of the column where the third packet starts
  logic       third_single;
  logic [2:0] third_count;
  logic       third_ready;
  logic       third_start;
  logic       third_retire;
  logic [2:0] fill;
  logic       discard_retire;

  // MODE
  if (MAX_LANES == 4) begin : g_four
    assign four_lanes = wide4;
    assign two_lanes = wide2;
  end else if (MAX_LANES == 2) begin : g_two
    assign four_lanes = 1'b0;
    assign two_lanes = wide2;
  end else begin : g_one
    assign four_lanes = 1'b0;
    assign two_lanes = 1'b0;
  end

  if (PTR_BITS == 9) begin : g_mask9
    assign mask = wide4 ? 9'h1FF : wide2 ? 9'h0FF : 9'h07F;
  end else if (PTR_BITS == 8) begin : g_mask8
    assign mask = wide2 ? 8'hFF : 8'h7F;
  end else begin : g_mask7
    assign mask = 7'h7F;
  end

  // Port p of a mode owns the addresses p * 256 / ports up, in both banks.
  function automatic logic [7:0] word_address(input logic [PTR_BITS-1:1] line, input logic four, input logic two);
    logic [7:0] index;
    index = 8'(line);
    if (PTR_BITS == 9 && four) begin
      return index;
    end else if (PTR_BITS >= 8 && two) begin
      return {PORT[0], index[6:0]};
    end else begin
      return {PORT[1:0], index[5:0]};
    end
  endfunction

  // FIFO POINTERS
  assign arrive_bank = arrive_pointer[0];
  assign arrive_addr = word_address(arrive_pointer[PTR_BITS-1:1], wide4, wide2);
  assign read_bank = fetch_pointer[0];
  assign read_addr = word_address(fetch_pointer[PTR_BITS-1:1], wide4, wide2);
  assign read_request = (fetch_pointer != written_pointer) && (pending < depth);

  // In 4x a column can take up to three words, so a second read goes to the
  // other bank in the same cycle whenever the word after is written too.
  logic [PTR_BITS-1:0] pair_pointer;

  assign pair_pointer = (fetch_pointer + 1'b1) & mask;
  assign pair_addr = word_address(pair_pointer[PTR_BITS-1:1], wide4, wide2);
  assign pair_request = four_lanes && (pair_pointer != written_pointer) && (pending + 1'b1 < depth);
  assign grants = 2'(read_grant) + 2'(pair_grant);

  assign arrive_next = arrive ? ((arrive_pointer + 1'b1) & mask) : arrive_pointer;
  assign fetch_next = (fetch_pointer + PTR_BITS'(grants)) & mask;
  assign occupancy = (arrive_pointer - fetch_pointer) & mask;

  // The room flags are registered so that the crossbar ready has little
  // logic before it. Each flag is judged a cycle early on the words held,
  // with room for this cycle's arrival and one more, and leaves out the
  // reads, which only free words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_pointer <= '0;
      written_pointer <= '0;
      fetch_pointer <= '0;
      words_room <= 1'b1;
      words_spare <= 1'b1;
      packet_room <= 1'b1;
    end else begin
      arrive_pointer <= arrive_next;
      written_pointer <= (written_pointer + PTR_BITS'(written)) & mask;
      fetch_pointer <= fetch_next;
      words_room <= (occupancy <= mask - PTR_BITS'(WORD_MARGIN + 1));
      words_spare <= (occupancy <= mask - PTR_BITS'(2));
      packet_room <= (occupancy <= mask - PTR_BITS'(PACKET_WORDS + WORD_MARGIN + 1));
    end
  end

  // PREFETCHED WORDS
  // The slots are held outside, in a pool that is split by width mode.
  if (DEPTH > NARROW_DEPTH) begin : g_depth
    assign depth_last = (wide4 || wide2) ? SLOT_BITS'(DEPTH - 1) : SLOT_BITS'(NARROW_DEPTH - 1);
    assign depth = (wide4 || wide2) ? COUNT_BITS'(DEPTH) : COUNT_BITS'(NARROW_DEPTH);
  end else begin : g_depth
    assign depth_last = SLOT_BITS'(DEPTH - 1);
    assign depth = COUNT_BITS'(DEPTH);
  end

  // Words fill the slots in ring order. The six slots of port 0 outside 1x
  // are visited as 0, 3, 1, 4, 2, 5, so that slots 0 to 2 take the even
  // bank's words and slots 3 to 5 the odd bank's, and two words can return
  // in one cycle without a data select for each slot.
  assign interleave = (MAX_LANES == 4) && (DEPTH == 6) && (wide4 || wide2);

  function automatic logic [SLOT_BITS-1:0] ring_add(input logic [SLOT_BITS-1:0] order, input logic [1:0] step,
                                                    input logic [SLOT_BITS-1:0] last);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, order} + (SLOT_BITS+1)'(step);
    if (sum > {1'b0, last}) begin
      sum = sum - {1'b0, last} - 1'b1;
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [SLOT_BITS-1:0] order, input logic split);
    if (split) begin
      return order[0] ? SLOT_BITS'((order >> 1) + 3) : SLOT_BITS'(order >> 1);
    end
    return order;
  endfunction

  assign entry_write_index = slot_of(write_order, interleave);
  assign entry_pair_index = slot_of(ring_add(write_order, 2'd1, depth_last), interleave);
  assign entry_read_index = slot_of(read_order, interleave);
  assign entry_after_index = slot_of(after_order, interleave);
  assign entry_third_index = slot_of(third_order, interleave);
  assign returns = 2'(return_valid) + 2'(return_pair);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = (return_valid && (entry_write_index == SLOT_BITS'(i))) ||
                      (return_pair && (entry_pair_index == SLOT_BITS'(i)));
    end
  end

  // Up to three words leave the slots in a cycle, when packets end in a
  // column and the next ones start in its free lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_order <= '0;
      read_order <= '0;
      after_order <= SLOT_BITS'(1);
      third_order <= SLOT_BITS'(2);
      stored <= '0;
      pending <= '0;
    end else begin
      write_order <= ring_add(write_order, returns, depth_last);
      read_order <= ring_add(read_order, word_done, depth_last);
      after_order <= ring_add(after_order, word_done, depth_last);
      third_order <= ring_add(third_order, word_done, depth_last);
      stored <= stored + COUNT_BITS'(returns) - COUNT_BITS'(word_done);
      pending <= pending + COUNT_BITS'(grants) - COUNT_BITS'(word_done);
    end
  end

  always_comb begin
    stored_word = slot_value[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (entry_read_index == SLOT_BITS'(i)) begin
        stored_word = slot_value[i];
      end
    end
  end

  // In 4x the words after the head may also be arriving. A word's bank is
  // the parity of its place in the ring, so each is taken from its slot or
  // from the bank output of that parity.
  logic [127:0] second_stored;
  logic [127:0] third_stored;

  if (MAX_LANES > 1) begin : g_second
    always_comb begin
      second_stored = slot_value[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (entry_after_index == SLOT_BITS'(i)) begin
          second_stored = slot_value[i];
        end
      end
    end
  end else begin : g_second
    assign second_stored = stored_word;
  end

  if (MAX_LANES == 4) begin : g_third
    always_comb begin
      third_stored = slot_value[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (entry_third_index == SLOT_BITS'(i)) begin
          third_stored = slot_value[i];
        end
      end
    end

    assign second_word = (stored >= COUNT_BITS'(2) || !four_lanes) ? second_stored : read_order[0] ? even_word : odd_word;
    assign third_word = (stored >= COUNT_BITS'(3)) ? third_stored : read_order[0] ? odd_word : even_word;
  end else begin : g_third
    assign third_stored = second_stored;
    assign second_word = second_stored;
    assign third_word = second_stored;
  end

  // A word that arrives while the prefetch is empty is used at once, and is
  // written and taken in the same cycle.
  assign word = (stored == '0) ? incoming : stored_word;
  assign word_ready = (stored != '0) || return_valid;

  // HEAD PACKET
  // Whether the head packet is wholly in the banks is registered, and is
  // judged for the packet after it as well, so that a pop selects between
  // the two. A store-and-forward packet therefore starts a cycle after its
  // last word is written.
  assign written_in_packet = (written_pointer - frame_pointer) & mask;
  assign length_both = {1'b0, head_length} + {1'b0, next_length};
  assign length_three = {1'b0, length_both} + {2'b00, third_length};
  assign complete_now = head_done && (written_in_packet >= PTR_BITS'(head_length));
  assign next_complete = next_done && (written_in_packet >= PTR_BITS'(length_both));
  assign third_complete = third_valid && third_done && (written_in_packet >= PTR_BITS'(length_three));

  // The flags of the packets behind the head are judged again after a pop,
  // which leaves them low for a cycle. A port whose arrived words are all
  // written and whose last packet has ended holds complete packets only,
  // and that is known without the lengths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= !arrive && !arrive_open && (written_pointer == arrive_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_complete <= 1'b0;
      after_complete <= 1'b0;
      later_complete <= 1'b0;
    end else if (packet_done) begin
      packet_complete <= head_pop_two ? third_complete : next_complete;
      after_complete <= !head_pop_two && third_complete;
      later_complete <= 1'b0;
    end else begin
      packet_complete <= complete_now;
      after_complete <= next_complete;
      later_complete <= third_complete;
    end
  end

  // A packet starts once its first two words, or its only word, are in the
  // prefetch or arriving. Counting words in the banks instead would spend
  // the two-word margin on the read latency. In 1x and 2x a word lasts four
  // or two columns, so for a packet whose end is in the banks a granted
  // second word is early enough. Waiting for it would leave a column empty
  // behind a short last word, because the slots cannot hold two words of the
  // next packet behind the last two of the head. A packet that is still
  // arriving waits for the second word itself: its later words can wait a
  // cycle for their bank behind another port's read (three in 1x), and the
  // start must allow for that.
  assign prefetched = (COUNT_BITS+1)'(stored) + (COUNT_BITS+1)'(returns);
  assign first_words = (prefetched >= (COUNT_BITS+1)'(2)) || (prefetched != '0 && head_done && head_length == 5'd1) ||
                       (!four_lanes && head_done && stored != '0 && pending >= COUNT_BITS'(2));
  assign released = (head_cut || packet_complete || settled) && first_words;
  assign discard = (!started && head_valid && head_bad) || aborting;
  assign last_word = head_done && (word_number == head_length);

  // COLUMN
  // A column holds the carry first, the lane words that the last column
  // left over from its word, then the head word from its offset, and, when
  // the head packet ends with lanes to spare, the first word of the next
  // packet. Words never straddle two columns in the slots, so the carry is
  // what lets a packet start on any lane.
  assign width = four_lanes ? 3'd4 : two_lanes ? 3'd2 : 3'd1;
  assign head_room = width - {1'b0, carry_count};

  // Both cases of the head word are worked out from registers, and
  // last_word, which comes later, only selects between them.
  assign full_left = 3'd4 - {1'b0, offset};
  assign final_left = {1'b0, head_last} + 3'd1 - {1'b0, offset};
  assign head_left = last_word ? final_left : full_left;
  assign head_fits = last_word ? (final_left <= head_room) : (full_left <= head_room);
  assign head_rest = last_word ? (final_left - head_room) : (full_left - head_room);
  assign follow_room = head_room - final_left;

  assign head_start = !started && head_valid && !discard && released && word_ready;
  assign head_used = started ? word_ready : head_start;
  assign head_retire = head_used && (head_fits || head_rest < width);
  assign head_ends = head_used && head_fits && last_word;

  // The next packet is packed behind the head by the same start rule: its
  // first word is in the prefetch behind the head word, or arriving in 4x,
  // and its second word has been granted, or in 1x and 2x is in the prefetch
  // while the packet is still arriving.
  assign follow_single = next_done && (next_length == 5'd1);
  assign follow_ready = next_valid && !next_bad && (next_cut || after_complete || settled) &&
                        (four_lanes ? (prefetched >= (COUNT_BITS+1)'(2)) : (stored >= COUNT_BITS'(2))) &&
                        (follow_single || (pending >= COUNT_BITS'(3) && (four_lanes || next_done || stored >= COUNT_BITS'(3))));
  assign follow = (MAX_LANES > 1) && head_ends && (follow_room != 3'd0) && follow_ready;
  assign follow_count = follow_single ? {1'b0, next_last} + 3'd1 : 3'd4;
  assign follow_fits = (follow_count <= follow_room);
  assign follow_rest = follow_count - follow_room;
  assign follow_retire = follow && (four_lanes || (follow_single && next_last <= 2'd1));
  assign follow_ends = follow && follow_single && follow_fits;

  // In 4x a follower that ends can leave lanes free, and the packet after it
  // starts there by the same rule. Its first word goes to the carry, or,
  // when it is its only word, stays in the slots at an offset.
  assign third_room = follow_room - follow_count;
  assign third_from = 3'd4 - third_room;
  assign third_single = third_done && (third_length == 5'd1);
  assign third_count = third_single ? {1'b0, third_last} + 3'd1 : 3'd4;
  assign third_ready = third_valid && !third_bad && (third_cut || later_complete || settled) &&
                       (prefetched >= (COUNT_BITS+1)'(3)) && (third_single || (pending >= COUNT_BITS'(4)));
  assign third_start = (MAX_LANES == 4) && four_lanes && follow_ends && (third_room != 3'd0) &&
                       (third_count > third_room) && third_ready;
  assign third_retire = third_start && !third_single;

  // When the source of a started packet stalls and the prefetch runs dry,
  // the packet is ended at once with eop and error on its first lane, so
  // that valid never falls inside it. The rest of it is dropped on arrival.
  assign starved = started && !word_ready;
  assign streaming = started && !head_done;
  assign column_valid = starved || (carry_count != 2'd0) || head_used;

  always_comb begin
    if (starved) begin
      fill = 3'd1;
    end else if (follow_ends && !third_start) begin
      fill = {1'b0, carry_count} + final_left + follow_count;
    end else if (follow || (head_used && !head_fits)) begin
      fill = width;
    end else if (head_used) begin
      fill = {1'b0, carry_count} + head_left;
    end else begin
      fill = {1'b0, carry_count};
    end
  end

  // The lane selects are worked out from registers alone, apart from
  // last_word, to keep the data path short.
  for (genvar s = 0; s < MAX_LANES; s++) begin : g_slot
    logic [2:0] position;                // of this lane in the head word
    logic [1:0] follow_lane;
    logic [1:0] third_lane;
    logic       in_carry;
    logic       in_head;
    logic       in_follow;
    logic [31:0] later_value;
    logic       carry_last;
    logic       head_last_lane;
    logic       follow_last_lane;
    logic [31:0] value;

    assign position = {1'b0, offset} + 3'(s) - {1'b0, carry_count};
    assign follow_lane = 2'(position - {1'b0, head_last} - 3'd1);
    assign in_carry = (3'(s) < {1'b0, carry_count});
    assign in_head = !last_word || (position <= {1'b0, head_last});
    assign third_lane = 2'(3'(s) - third_from);
    assign in_follow = (MAX_LANES < 4) || !third_start || (3'(s) < third_from);
    assign later_value = in_follow ? second_word[127 - 32*follow_lane -: 32] : third_word[127 - 32*third_lane -: 32];
    assign carry_last = carry_end && (3'(s) + 3'd1 == {1'b0, carry_count});
    assign head_last_lane = head_ends && (position == {1'b0, head_last});
    assign follow_last_lane = follow_ends && (3'(s) + 3'd1 == {1'b0, carry_count} + final_left + follow_count);

    if (s < MAX_LANES - 1) begin : g_carried
      assign value = in_carry ? carry_data[s] : in_head ? word[127 - 32*position[1:0] -: 32] : later_value;
    end else begin : g_top
      assign value = in_head ? word[127 - 32*position[1:0] -: 32] : later_value;
    end

    assign column_data[32*s +: 32] = value;
    assign column_lanes[s] = (3'(s) < fill);
    assign column_sop[s] = !starved && ((head_start && 3'(s) == {1'b0, carry_count}) ||
                                        (follow && 3'(s) == {1'b0, carry_count} + final_left) ||
                                        (third_start && 3'(s) == third_from));
    assign column_eop[s] = starved ? (s == 0) : (carry_last || head_last_lane || follow_last_lane);
    assign column_error[s] = starved ? (s == 0) : ((carry_last && carry_error) || (head_last_lane && head_bad));
  end

  // CARRY
  // The lane words of a word that do not fit the column wait here for the
  // next one. The carry is clock gated, since the transmit ready that takes
  // the column comes late.
  logic        carry_from_follow;
  logic [1:0]  carry_base;
  logic [127:0] carry_source;
  logic        carry_clk;
  logic        carry_take;

  assign carry_from_follow = follow;
  assign carry_base = third_retire ? third_room[1:0] : carry_from_follow ? follow_room[1:0] : 2'(offset + head_room[1:0]);
  assign carry_source = third_retire ? third_word : carry_from_follow ? second_word : word;
  assign carry_take = advance && !starved && ((head_retire && !head_fits) || (follow_retire && !follow_fits) || third_retire);

  if (MAX_LANES > 1) begin : g_carry
    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_take),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    for (genvar j = 0; j < CARRY_LANES; j++) begin : g_lane
      logic [1:0] source_lane;

      assign source_lane = 2'(carry_base + 2'(j));

      always_ff @(posedge carry_clk) begin
        carry_data[j] <= carry_source[127 - 32*source_lane -: 32];
      end
    end
  end else begin : g_carry
    assign carry_clk = clk;
    assign carry_data[0] = '0;
  end

  // PROGRESS
  // A bad packet that has not started is dropped whole: its words are taken
  // from the prefetch one a cycle, without a column.
  assign advance = column_load && column_valid;
  assign discard_retire = discard && word_ready;
  assign word_done = ((advance && !starved) ? (2'(head_retire) + 2'(follow_retire) + 2'(third_retire)) : 2'd0) +
                     2'(discard_retire);
  assign packet_done = (advance && !starved && head_retire && last_word) || (discard_retire && last_word);
  assign head_pop = packet_done;
  assign head_pop_two = packet_done && follow_single && follow_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 2'd0;
      carry_count <= 2'd0;
      carry_end <= 1'b0;
      carry_error <= 1'b0;
      word_number <= 5'd1;
      started <= 1'b0;
      aborting <= 1'b0;
      frame_pointer <= '0;
    end else begin
      if (packet_done) begin
        aborting <= 1'b0;
      end else if (advance && starved) begin
        aborting <= 1'b1;
      end

      if (advance) begin
        if (starved) begin
          offset <= 2'd0;
          carry_count <= 2'd0;
          carry_end <= 1'b0;
        end else begin
          if (head_used && !head_retire) begin
            offset <= 2'(offset + head_room[1:0]);
          end else if (third_start && !third_retire) begin
            offset <= third_room[1:0];
          end else if (follow && !follow_retire) begin
            offset <= follow_room[1:0];
          end else begin
            offset <= 2'd0;
          end
          if (head_retire && !head_fits) begin
            carry_count <= head_rest[1:0];
            carry_end <= last_word;
            carry_error <= head_bad;
          end else if (follow_retire && !follow_fits) begin
            carry_count <= follow_rest[1:0];
            carry_end <= follow_single;
            carry_error <= 1'b0;
          end else if (third_retire) begin
            carry_count <= 2'(3'd4 - third_room);
            carry_end <= 1'b0;
            carry_error <= 1'b0;
          end else begin
            carry_count <= 2'd0;
            carry_end <= 1'b0;
          end
        end
      end

      if (packet_done) begin
        word_number <= ((follow_retire && !follow_single) || third_retire) ? 5'd2 : 5'd1;
        started <= advance && ((follow && !head_pop_two) || third_start);
        if (head_pop_two) begin
          frame_pointer <= (frame_pointer + PTR_BITS'(head_length) + 1'b1) & mask;
        end else begin
          frame_pointer <= (frame_pointer + PTR_BITS'(head_length)) & mask;
        end
      end else begin
        if (word_done != 2'd0) begin
          word_number <= word_number + 5'd1;
        end
        if (advance) begin
          started <= !starved && (started || head_start);
        end
      end
    end
  end

  // CHECKS
  // Checks against the width also sample rst_n, since the width follows a new
  // map one edge before a one-cycle reset clears the state.
  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rst_n |-> !(arrive && (occupancy == mask) && !read_grant));

  prefetch_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rst_n |-> !((COUNT_BITS+1)'(stored) + (COUNT_BITS+1)'(returns) > (COUNT_BITS+1)'(depth) + (COUNT_BITS+1)'(word_done)));

  carry_inside_column: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rst_n |-> !({1'b0, carry_count} >= width && carry_count != 2'd0));

  // A packet whose words have all been in the banks for longer than the
  // read latency must never run dry.
  logic [2:0] complete_age;

  always_ff @(posedge clk) begin
    if (!rst_n || packet_done || !packet_complete) begin
      complete_age <= 3'd0;
    end else if (complete_age != 3'd7) begin
      complete_age <= complete_age + 3'd1;
    end
  end

  underrun_after_complete: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(advance && starved && (complete_age >= 3'd4)));

  word_without_packet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(word_ready && !head_valid));

endmodule
