// Egress port: its FIFO pointers in the banks, the word prefetch and the unpacking to lane columns.
module egress_adapter #(
  parameter int PORT = 0,
  parameter int MAX_LANES = 4,           // widest mode of this port
  parameter int DEPTH = 6,               // prefetch slots outside 1x, three in 1x
  parameter int PTR_BITS = 9             // word index in the largest FIFO of this port
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   wide4,
  input  logic                   wide2,

  input  logic                   arrive,
  output logic                   arrive_bank,
  output logic [7:0]             arrive_addr,
  input  logic [1:0]             written,          // words of this port written into the banks this cycle

  output logic                   read_request,
  output logic                   read_bank,
  output logic [7:0]             read_addr,
  input  logic                   read_grant,
  input  logic                   return_valid,
  input  logic [127:0]           incoming,         // the bank word returned to this port
  output logic [DEPTH-1:0]       slot_write,
  input  logic [127:0]           slot_value [DEPTH],

  input  logic                   head_valid,
  input  logic                   head_cut,
  input  logic                   head_done,
  input  logic                   head_bad,
  input  logic [1:0]             head_last,
  input  logic [4:0]             head_length,
  input  logic                   next_done,
  input  logic [4:0]             next_length,
  output logic                   head_pop,

  input  logic                   column_load,
  output logic                   column_valid,
  output logic [MAX_LANES*32-1:0] column_data,
  output logic [MAX_LANES-1:0]   column_lanes,
  output logic                   column_sop,
  output logic [MAX_LANES-1:0]   column_eop,
  output logic [MAX_LANES-1:0]   column_error,

  output logic                   words_room,       // registered, see FIFO POINTERS
  output logic                   words_spare,
  output logic                   packet_room
);

  localparam int WORD_MARGIN = 4;        // words that can arrive before a low ready takes effect, and one spare
  localparam int PACKET_WORDS = 18;      // 69 lane words
  localparam int SLOT_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int NARROW_DEPTH = 3;       // slots of a port in 1x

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
  logic [SLOT_BITS-1:0] entry_write_index;
  logic [SLOT_BITS-1:0] entry_read_index;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] pending;
  logic [127:0]         word;
  logic [127:0]         stored_word;

  logic [1:0] column;
  logic [4:0] word_index;
  logic       started;
  logic       last_word;
  logic [1:0] last_lane;
  logic       last_column;
  logic       word_ready;
  logic       packet_complete;
  logic       complete_now;
  logic       next_complete;
  logic [5:0] length_both;
  logic [COUNT_BITS:0] prefetched;
  logic       first_words;
  logic       released;
  logic       discard;
  logic       starved;
  logic       aborting;
  logic       advance;
  logic       word_done;
  logic       packet_done;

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

  assign arrive_next = arrive ? ((arrive_pointer + 1'b1) & mask) : arrive_pointer;
  assign fetch_next = read_grant ? ((fetch_pointer + 1'b1) & mask) : fetch_pointer;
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

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = return_valid && (entry_write_index == SLOT_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_index <= '0;
      entry_read_index <= '0;
      stored <= '0;
      pending <= '0;
    end else begin
      if (return_valid) begin
        entry_write_index <= (entry_write_index == depth_last) ? '0 : entry_write_index + 1'b1;
      end
      if (word_done) begin
        entry_read_index <= (entry_read_index == depth_last) ? '0 : entry_read_index + 1'b1;
      end
      stored <= stored + COUNT_BITS'(return_valid) - COUNT_BITS'(word_done);
      pending <= pending + COUNT_BITS'(read_grant) - COUNT_BITS'(word_done);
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
  assign complete_now = head_done && (written_in_packet >= PTR_BITS'(head_length));
  assign next_complete = next_done && (written_in_packet >= PTR_BITS'(length_both));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_complete <= 1'b0;
    end else if (packet_done) begin
      packet_complete <= next_complete;
    end else begin
      packet_complete <= complete_now;
    end
  end

  // A packet starts once its first two words, or its only word, are in the
  // prefetch or arriving. Counting words in the banks instead would spend
  // the two-word margin on the read latency.
  assign prefetched = (COUNT_BITS+1)'(stored) + (COUNT_BITS+1)'(return_valid);
  assign first_words = (prefetched >= (COUNT_BITS+1)'(2)) || (prefetched != '0 && head_done && head_length == 5'd1);
  assign released = (head_cut || packet_complete) && first_words;
  assign discard = (!started && head_valid && head_bad) || aborting;
  assign last_word = head_done && (word_index + 5'd1 == head_length);
  assign last_lane = last_word ? head_last : 2'd3;

  always_comb begin
    if (four_lanes) begin
      last_column = 1'b1;
    end else if (two_lanes) begin
      last_column = (column[0] == last_lane[1]);
    end else begin
      last_column = (column == last_lane);
    end
  end

  // COLUMN
  // When the source of a started packet stalls and the prefetch runs dry,
  // the packet is ended at once with eop and error on its first lane, so
  // that valid never falls inside it. The rest of it is dropped on arrival.
  assign starved = started && !word_ready;
  assign column_valid = starved || (word_ready && head_valid && !discard && (started || released));
  assign column_sop = !started;

  for (genvar s = 0; s < MAX_LANES; s++) begin : g_slot
    logic [1:0] lane_word;
    logic       in_use;

    if (s == 0) begin : g_first
      assign lane_word = four_lanes ? 2'd0 : two_lanes ? {column[0], 1'b0} : column;
      assign in_use = 1'b1;
    end else if (s == 1) begin : g_second
      assign lane_word = four_lanes ? 2'd1 : {column[0], 1'b1};
      assign in_use = four_lanes || two_lanes;
    end else begin : g_upper
      assign lane_word = 2'(s);
      assign in_use = four_lanes;
    end

    assign column_data[32*s +: 32] = word[127 - 32*lane_word -: 32];
    assign column_lanes[s] = starved ? (s == 0) : in_use && (lane_word <= last_lane);
    assign column_eop[s] = starved ? (s == 0) : in_use && last_word && (lane_word == last_lane);
    assign column_error[s] = starved ? (s == 0) : column_eop[s] && head_bad;
  end

  // PROGRESS
  // A bad packet that has not started is dropped whole: its words are taken
  // from the prefetch one a cycle, without a column.
  assign advance = column_load && column_valid;
  assign word_done = (advance && !starved && last_column) || (discard && word_ready);
  assign packet_done = word_done && last_word;
  assign head_pop = packet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 2'd0;
      word_index <= 5'd0;
      started <= 1'b0;
      aborting <= 1'b0;
      frame_pointer <= '0;
    end else begin
      if (packet_done) begin
        aborting <= 1'b0;
      end else if (advance && starved) begin
        aborting <= 1'b1;
      end
      if (word_done) begin
        column <= 2'd0;
      end else if (advance && !starved) begin
        column <= column + 2'd1;
      end
      if (packet_done) begin
        word_index <= 5'd0;
        started <= 1'b0;
        frame_pointer <= (frame_pointer + PTR_BITS'(head_length)) & mask;
      end else begin
        if (word_done) begin
          word_index <= word_index + 5'd1;
        end
        if (advance) begin
          started <= !starved;
        end
      end
    end
  end

  // CHECKS
  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(arrive && (occupancy == mask) && !read_grant));

  prefetch_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(return_valid && (stored == depth) && !word_done));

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
