// Takes packed words from the adapters, gives them FIFO addresses and stages them for the banks.
module write_staging #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            group_mode,

  // adapters
  input  logic [3:0][2:0]       word_count,
  input  logic [3:0][1:0][127:0] head_data,
  input  logic [3:0][1:0][4:0]  head_meta,
  output logic [3:0][1:0]       take,

  // read of this cycle, which wins its bank
  input  logic                  read_valid,
  input  logic [1:0]            read_bank,

  // bank writes, to the pin registers
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_row,
  output logic [3:0][127:0]     bank_data,

  // packet framing, in FIFO order of each port, a cycle after the words are taken
  output logic [1:0]            frame_valid,
  output logic [1:0][1:0]       frame_port,
  output logic [1:0]            frame_start,
  output logic [1:0]            frame_end,
  output logic [1:0][4:0]       frame_words,      // words of the packet, on its end word
  output logic [1:0][1:0]       frame_count,
  output logic [1:0]            frame_bad,
  output logic [3:0][5:0]       release_words,    // a cycle after the framing of the end word
  output logic [3:0][10:0]      written_pointer,  // words of each port taken, in step with the framing

  // is a word still waiting here
  input  logic [1:0]            query_port,       // port of the packet being sent
  input  logic [9:0]            query_index,
  output logic                  query_hit
);

  localparam int PACKET_WORDS = 18;
  localparam int SLOT_BITS    = $clog2(STAGE_DEPTH);

  // MODE
  logic [9:0] index_mask;

  always_comb begin
    case (group_mode)
      2'd0:    index_mask = 10'h3ff;
      2'd1:    index_mask = 10'h1ff;
      default: index_mask = 10'h0ff;
    endcase
  end

  function automatic logic [1:0] adapter_port(input logic [1:0] mode, input logic [1:0] adapter);
    case (mode)
      2'd0:    adapter_port = 2'd0;
      2'd1:    adapter_port = {1'b0, adapter[1]};
      default: adapter_port = adapter;
    endcase
  endfunction

  function automatic logic [1:0] word_bank(input logic [1:0] port, input logic [1:0] index);
    word_bank = index + port;
  endfunction

  function automatic logic [7:0] word_row(input logic [1:0] mode, input logic [1:0] port, input logic [7:0] index);
    case (mode)
      2'd0:    word_row = index;
      2'd1:    word_row = {port[0], index[6:0]};
      default: word_row = {port, index[5:0]};
    endcase
  endfunction

  // STAGING SLOTS
  logic [STAGE_DEPTH-1:0]              slot_valid;
  logic [STAGE_DEPTH-1:0][1:0]         slot_port;
  logic [STAGE_DEPTH-1:0][9:0]         slot_index;
  logic [STAGE_DEPTH-1:0][1:0]         slot_bank;
  logic [STAGE_DEPTH-1:0][7:0]         slot_row;
  logic [STAGE_DEPTH-1:0][127:0]       slot_data;
  logic [SLOT_BITS:0]                  slots_free;
  logic [3:0]                          bank_leaving;   // banks but the read's with a staged word
  logic                                room_one;
  logic                                room_two;

  // ROOM
  // The first staged word of every bank but the read's is written in this
  // cycle whatever the read does, so its slot counts as room for the intake.
  // Only the read's bank is used, because read_valid is decided late.
  always_comb begin
    slots_free   = '0;
    bank_leaving = '0;
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      slots_free = slots_free + (SLOT_BITS+1)'(!slot_valid[s]);
      for (int b = 0; b < 4; b++) begin
        if (slot_valid[s] && slot_bank[s] == 2'(b) && read_bank != 2'(b)) begin
          bank_leaving[b] = 1'b1;
        end
      end
    end
    room_one = slots_free != '0 || bank_leaving != 4'b0000;
    room_two = slots_free > (SLOT_BITS+1)'(1)
            || (slots_free != '0 && bank_leaving != 4'b0000)
            || (bank_leaving[0] && |bank_leaving[3:1])
            || (bank_leaving[1] && |bank_leaving[3:2])
            || (bank_leaving[2] && bank_leaving[3]);
  end

  // INTAKE REGISTER
  // Words picked in one cycle get their FIFO address and slot in the next. Both
  // words pass on when the slots have room for both. With room for one, the
  // first passes and the second moves to the front, behind which one new word
  // can come in.
  logic [1:0]        pick_valid;
  logic [1:0][1:0]   pick_port;
  logic              pick_same;          // both words of one port
  logic [1:0][127:0] pick_data;
  logic [1:0][4:0]   pick_meta;
  logic              pick_moves;
  logic              pick_shifts;
  logic [1:0]        pick_enter;

  assign pick_same   = pick_port[0] == pick_port[1];
  assign pick_moves  = (&pick_valid) ? room_two : (!(|pick_valid) || room_one);
  assign pick_shifts = pick_valid[1] && room_one && !room_two;
  assign pick_enter  = pick_moves ? pick_valid : {1'b0, pick_shifts};

  // WORD SELECTION
  // Up to two words a cycle from the adapters in turn: the first waiting word of
  // the first adapter that has one, then the first word of the next adapter
  // that has one, or else the first adapter's second word. Busy ports then
  // drain alike, which the adapter sizes count on. The turn is kept as a mask of the adapters
  // that come before the wrap, and every pick is one-hot, so the data selects
  // come from the waiting counts through a few gates.
  function automatic logic [3:0] lowest(input logic [3:0] value);
    lowest[0] = value[0];
    lowest[1] = value[1] && !value[0];
    lowest[2] = value[2] && value[1:0] == 2'b00;
    lowest[3] = value[3] && value[2:0] == 3'b000;
  endfunction

  function automatic logic [3:0] second_lowest(input logic [3:0] value);
    second_lowest[0] = 1'b0;
    second_lowest[1] = value[1] && value[0];
    second_lowest[2] = value[2] && (value[1] ^ value[0]);
    second_lowest[3] = value[3] && (^value[2:0]) && !(&value[2:0]);
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    encode = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        encode = 2'(i);
      end
    end
  endfunction

  logic [3:0]        turn_mask;         // adapters from the turn to the last
  logic [3:0]        has_one;
  logic [3:0]        has_two;
  logic [3:0]        first_pick;        // adapter of the first word
  logic [3:0]        other_pick;        // next adapter after it with a word
  logic              first_has_two;
  logic [3:0]        same_pick;         // second word from the first adapter
  logic [3:0]        next_pick;         // second word from the next adapter
  logic [1:0]        word_valid;
  logic [1:0][1:0]   word_adapter;
  logic [2:0]        last_pick;         // adapters 0 to 2, where the next turn does not wrap
  logic [1:0][1:0]   word_port;
  logic [1:0][127:0] word_data;
  logic [1:0][4:0]   word_meta;

  always_comb begin
    logic [3:0] masked;
    logic [3:0] masked_first;
    logic [3:0] masked_second;

    for (int a = 0; a < 4; a++) begin
      has_one[a] = word_count[a] != 3'd0;
      has_two[a] = word_count[a][2:1] != 2'd0;
    end
    masked        = has_one & turn_mask;
    masked_first  = lowest(masked);
    masked_second = second_lowest(masked);
    if (masked_second != 4'b0000) begin
      first_pick = masked_first;
      other_pick = masked_second;
    end else if (masked != 4'b0000) begin
      first_pick = masked_first;
      other_pick = lowest(has_one & ~turn_mask);
    end else begin
      first_pick = lowest(has_one);
      other_pick = second_lowest(has_one);
    end
    first_has_two = (masked != 4'b0000) ? |(masked_first & has_two) : |(lowest(has_one) & has_two);
    next_pick     = other_pick;
    same_pick     = (other_pick == 4'b0000 && first_has_two) ? first_pick : 4'b0000;

    word_valid[0] = |has_one && (pick_moves || pick_shifts);
    word_valid[1] = word_valid[0] && pick_moves && (first_has_two || |other_pick);
    for (int a = 0; a < 4; a++) begin
      take[a] = 2'(word_valid[0] && first_pick[a]) + 2'(word_valid[1] && (same_pick[a] || next_pick[a]));
    end
    last_pick = word_valid[1] ? 3'(same_pick | next_pick) : 3'(first_pick);

    word_adapter[0] = encode(first_pick);
    word_adapter[1] = encode(same_pick | next_pick);
    for (int w = 0; w < 2; w++) begin
      word_port[w] = adapter_port(group_mode, word_adapter[w]);
    end

    word_data = '0;
    word_meta = '0;
    for (int a = 0; a < 4; a++) begin
      word_data[0] = word_data[0] | ({128{first_pick[a]}} & head_data[a][0]);
      word_meta[0] = word_meta[0] | ({5{first_pick[a]}} & head_meta[a][0]);
      word_data[1] = word_data[1] | ({128{same_pick[a]}} & head_data[a][1]) | ({128{next_pick[a]}} & head_data[a][0]);
      word_meta[1] = word_meta[1] | ({5{same_pick[a]}} & head_meta[a][1]) | ({5{next_pick[a]}} & head_meta[a][0]);
    end
  end

  // The next turn starts after the adapter of the last word taken, at 0 after adapter 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask  <= 4'b1111;
      pick_valid <= '0;
    end else begin
      if (|word_valid) begin
        turn_mask <= {|last_pick, |last_pick[1:0], last_pick[0], 1'b0};
      end
      if (pick_moves) begin
        pick_valid <= word_valid;
      end else if (pick_shifts) begin
        pick_valid <= {word_valid[0], 1'b1};
      end
    end
  end

  // Each half of the intake register loads on its own gated clock, only when a word comes in.
  logic [1:0]        pick_load;
  logic [1:0][1:0]   pick_port_next;
  logic [1:0][127:0] pick_data_next;
  logic [1:0][4:0]   pick_meta_next;

  always_comb begin
    pick_load[0] = word_valid[0] || pick_shifts;
    pick_load[1] = word_valid[1] || (word_valid[0] && pick_shifts);
    if (pick_shifts) begin
      pick_port_next = {word_port[0], pick_port[1]};
      pick_data_next = {word_data[0], pick_data[1]};
      pick_meta_next = {word_meta[0], pick_meta[1]};
    end else begin
      pick_port_next = word_port;
      pick_data_next = word_data;
      pick_meta_next = word_meta;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_pick
    logic         half_clk;
    logic [1:0]   stored_port;
    logic [127:0] stored_data;
    logic [4:0]   stored_meta;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pick_load[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored_port <= pick_port_next[h];
      stored_data <= pick_data_next[h];
      stored_meta <= pick_meta_next[h];
    end

    assign pick_port[h] = stored_port;
    assign pick_data[h] = stored_data;
    assign pick_meta[h] = stored_meta;
  end

  // ADDRESSES
  // Each port keeps its next FIFO position and the one after it, so a second
  // word of the same port needs no adder on the way to its slot.
  logic [3:0][10:0]  pointer;
  logic [3:0][10:0]  pointer_after;
  logic [1:0][9:0]   word_index;
  logic [1:0][1:0]   word_bank_of;
  logic [1:0][7:0]   word_row_of;

  always_comb begin
    word_index[0] = pointer[pick_port[0]][9:0] & index_mask;
    word_index[1] = (pick_same ? pointer_after[pick_port[1]][9:0] : pointer[pick_port[1]][9:0]) & index_mask;
    for (int w = 0; w < 2; w++) begin
      word_bank_of[w] = word_bank(pick_port[w], word_index[w][1:0]);
      word_row_of[w]  = word_row(group_mode, pick_port[w], word_index[w][9:2]);
    end
  end

  // BANK WRITES
  // Each bank takes its lowest staged word of the port that the scheduler is
  // sending, or else its lowest staged word, unless the read has it. A word of
  // a cut-through packet on the crossbar must not wait behind another port's
  // word, since the egress starts such a packet with only two of its words in
  // hand. The read that can take its bank is of the same packet, four words
  // or more back, so the word is written before the scheduler reaches it.
  // The data and row follow the staged words alone, so the read, which is
  // decided late in the cycle, reaches only the write enables.
  logic [3:0][STAGE_DEPTH-1:0] slot_first;
  logic [STAGE_DEPTH-1:0]      slot_leave;
  logic [3:0]                  bank_blocked;

  always_comb begin
    logic [STAGE_DEPTH-1:0] in_bank;
    logic [STAGE_DEPTH-1:0] sending;

    slot_first = '0;
    slot_leave = '0;
    bank_row   = '0;
    bank_data  = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < STAGE_DEPTH; s++) begin
        in_bank[s] = slot_valid[s] && slot_bank[s] == 2'(b);
        sending[s] = in_bank[s] && slot_port[s] == query_port;
      end
      if (sending != '0) begin
        in_bank = sending;
      end
      for (int s = STAGE_DEPTH - 1; s >= 0; s--) begin
        if (in_bank[s]) begin
          slot_first[b]    = '0;
          slot_first[b][s] = 1'b1;
        end
      end
      for (int s = 0; s < STAGE_DEPTH; s++) begin
        if (slot_first[b][s]) begin
          bank_row[b]  = slot_row[s];
          bank_data[b] = slot_data[s];
        end
      end
      bank_blocked[b] = read_valid && read_bank == 2'(b);
      bank_write[b]   = |slot_first[b] && !bank_blocked[b];
      if (!bank_blocked[b]) begin
        slot_leave = slot_leave | slot_first[b];
      end
    end
  end

  // SLOT ALLOCATION
  // A slot is open when it is empty or its word is written in this cycle. The
  // lowest open slot takes the first word and the next one the second. The
  // choice of word depends on the slots alone, and the valid bits only gate the clocks.
  logic [STAGE_DEPTH-1:0]      slot_lowest_open;
  logic [1:0][STAGE_DEPTH-1:0] slot_fill;

  always_comb begin
    logic [STAGE_DEPTH-1:0] open_slots;
    logic [STAGE_DEPTH-1:0] second_open;

    open_slots = ~slot_valid;
    for (int b = 0; b < 4; b++) begin
      if (bank_leaving[b]) begin
        open_slots = open_slots | slot_first[b];
      end
    end
    slot_lowest_open = '0;
    second_open      = '0;
    for (int s = STAGE_DEPTH - 1; s >= 0; s--) begin
      if (open_slots[s]) begin
        slot_lowest_open    = '0;
        slot_lowest_open[s] = 1'b1;
      end
    end
    open_slots = open_slots & ~slot_lowest_open;
    for (int s = STAGE_DEPTH - 1; s >= 0; s--) begin
      if (open_slots[s]) begin
        second_open    = '0;
        second_open[s] = 1'b1;
      end
    end
    slot_fill[0] = pick_enter[0] ? slot_lowest_open : '0;
    slot_fill[1] = pick_enter[1] ? second_open : '0;
  end

  // Each slot loads on its own gated clock, because its 150 bits load rarely.
  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : g_slot
    logic         slot_clk;
    logic         second;
    logic [1:0]   stored_port;
    logic [9:0]   stored_index;
    logic [1:0]   stored_bank;
    logic [7:0]   stored_row;
    logic [127:0] stored_data;

    assign second = !slot_lowest_open[s];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_fill[0][s] || slot_fill[1][s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_port  <= pick_port[second];
      stored_index <= word_index[second];
      stored_bank  <= word_bank_of[second];
      stored_row   <= word_row_of[second];
      stored_data  <= pick_data[second];
    end

    assign slot_port[s]  = stored_port;
    assign slot_index[s] = stored_index;
    assign slot_bank[s]  = stored_bank;
    assign slot_row[s]   = stored_row;
    assign slot_data[s]  = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_leave) | slot_fill[0] | slot_fill[1];
    end
  end

  // PORT POINTERS AND PACKET WORD COUNTS
  // Counts are made for the first word alone and for both words, and the room
  // in the slots chooses between them at the end, because it is known late.
  logic [3:0][4:0]  packet_words;
  logic [3:0][4:0]  words_first;
  logic [3:0][4:0]  words_both;
  logic [3:0][1:0]  step_both;
  logic [1:0][4:0]  word_number;

  always_comb begin
    logic [4:0] first_count;
    logic [4:0] second_count;

    first_count    = packet_words[pick_port[0]];
    second_count   = packet_words[pick_port[1]];
    word_number[0] = pick_meta[0][4] ? 5'd1 : first_count + 5'd1;
    if (pick_meta[1][4]) begin
      word_number[1] = 5'd1;
    end else if (pick_same) begin
      word_number[1] = pick_meta[0][4] ? 5'd2 : first_count + 5'd2;
    end else begin
      word_number[1] = second_count + 5'd1;
    end

    words_first = packet_words;
    step_both   = '0;
    if (pick_valid[0]) begin
      words_first[pick_port[0]] = word_number[0];
      step_both[pick_port[0]]   = 2'd1;
    end
    words_both = words_first;
    if (pick_valid[1]) begin
      words_both[pick_port[1]] = word_number[1];
      step_both[pick_port[1]]  = step_both[pick_port[1]] + 2'd1;
    end
  end

  // A port moves on by none, one or two words, so the pointer two and three
  // places on are ready before the step is known. Each port's pointers load
  // through their own gate, reset included.
  logic [3:0][1:0] step;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      step[p] = '0;
      if (pick_moves) begin
        step[p] = step_both[p];
      end else if (pick_shifts && pick_port[0] == 2'(p)) begin
        step[p] = 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pointer
    logic pointer_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || step[p] != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        pointer[p]       <= '0;
        pointer_after[p] <= 11'd1;
      end else if (step[p] == 2'd1) begin
        pointer[p]       <= pointer_after[p];
        pointer_after[p] <= pointer_after[p] + 11'd1;
      end else begin
        pointer[p]       <= pointer_after[p] + 11'd1;
        pointer_after[p] <= pointer_after[p] + 11'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_words <= '0;
    end else if (pick_moves) begin
      packet_words <= words_both;
    end else if (pick_shifts) begin
      packet_words <= words_first;
    end
  end

  // FRAMING
  // Framing and the pointer that the scheduler sees are registered together,
  // so a packet's end is known no later than its last word counts as taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid     <= '0;
      written_pointer <= '0;
    end else begin
      frame_valid     <= pick_enter;
      written_pointer <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      frame_port[w]  <= pick_port[w];
      frame_start[w] <= pick_meta[w][4];
      frame_end[w]   <= pick_meta[w][3];
      frame_count[w] <= pick_meta[w][2:1];
      frame_bad[w]   <= pick_meta[w][0];
      frame_words[w] <= word_number[w];
    end
  end

  // RELEASES
  // The unused part of an ended packet's 18 words goes back a cycle after its framing.
  logic [3:0][5:0] release_next;

  always_comb begin
    release_next = '0;
    for (int w = 0; w < 2; w++) begin
      if (frame_valid[w] && frame_end[w]) begin
        release_next[frame_port[w]] = release_next[frame_port[w]] + 6'(PACKET_WORDS) - 6'(frame_words[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_words <= '0;
    end else begin
      release_words <= release_next;
    end
  end

  // QUERY
  always_comb begin
    query_hit = 1'b0;
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      if (slot_valid[s] && slot_port[s] == query_port && slot_index[s] == query_index) begin
        query_hit = 1'b1;
      end
    end
  end

  // CHECKS
  staging_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pick_enter[0] -> |slot_fill[0]) && (pick_enter[1] -> |slot_fill[1]));

endmodule
