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
  output logic [3:0][5:0]       release_words,    // a cycle after the end word
  output logic [3:0][10:0]      written_pointer,  // words of each port taken, in step with the framing

  // is a word still waiting here
  input  logic [1:0]            query_port,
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

  always_comb begin
    slots_free = '0;
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      slots_free = slots_free + (SLOT_BITS+1)'(!slot_valid[s]);
    end
  end

  // WORD SELECTION
  // Up to two words a cycle from the adapters in turn: the first waiting word of
  // the first adapter that has one, then its second word or the first word of
  // the next adapter that has one.
  logic [1:0]        turn;
  logic [1:0]        room;
  logic [1:0]        word_valid;
  logic [1:0][1:0]   word_adapter;
  logic              word_second;
  logic [1:0]        last_adapter;

  always_comb begin
    logic [1:0] adapter;
    logic       found;

    room         = (slots_free >= (SLOT_BITS+1)'(2)) ? 2'd2 : 2'(slots_free);
    word_valid   = '0;
    word_adapter = '0;
    word_second  = 1'b0;
    take         = '0;
    found        = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      adapter = turn + 2'(k);
      if (word_count[adapter] != 3'd0) begin
        word_adapter[0] = adapter;
        found           = 1'b1;
      end
    end
    word_valid[0] = found && room != 2'd0;
    if (word_count[word_adapter[0]] >= 3'd2) begin
      word_adapter[1] = word_adapter[0];
      word_second     = 1'b1;
      word_valid[1]   = word_valid[0] && room == 2'd2;
    end else begin
      found = 1'b0;
      for (int k = 3; k >= 1; k--) begin
        adapter = word_adapter[0] + 2'(k);
        if (word_count[adapter] != 3'd0) begin
          word_adapter[1] = adapter;
          found           = 1'b1;
        end
      end
      word_valid[1] = word_valid[0] && found && room == 2'd2;
    end
    for (int a = 0; a < 4; a++) begin
      take[a] = 2'(word_valid[0] && word_adapter[0] == 2'(a)) + 2'(word_valid[1] && word_adapter[1] == 2'(a));
    end
    last_adapter = word_valid[1] ? word_adapter[1] : word_adapter[0];
  end

  // ADDRESSES
  logic [3:0][10:0]  pointer;
  logic [1:0][1:0]   word_port;
  logic [1:0][9:0]   word_index;
  logic [1:0][1:0]   word_bank_of;
  logic [1:0][127:0] word_data;
  logic [1:0][4:0]   word_meta;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      word_port[w] = adapter_port(group_mode, word_adapter[w]);
    end
    word_data[0] = head_data[word_adapter[0]][0];
    word_meta[0] = head_meta[word_adapter[0]][0];
    word_data[1] = head_data[word_adapter[1]][word_second];
    word_meta[1] = head_meta[word_adapter[1]][word_second];
    word_index[0] = pointer[word_port[0]][9:0] & index_mask;
    word_index[1] = (pointer[word_port[1]][9:0] + ((word_valid[0] && word_port[0] == word_port[1]) ? 10'd1 : 10'd0)) & index_mask;
    for (int w = 0; w < 2; w++) begin
      word_bank_of[w] = word_bank(word_port[w], word_index[w][1:0]);
    end
  end

  // BANK WRITES
  // Each bank takes its lowest staged word unless the read has it. The data
  // and row follow the staged words alone, so the read, which is decided late
  // in the cycle, reaches only the write enables.
  logic [3:0][STAGE_DEPTH-1:0] slot_first;
  logic [STAGE_DEPTH-1:0]      slot_leave;
  logic [3:0]                  bank_blocked;

  always_comb begin
    slot_first = '0;
    slot_leave = '0;
    bank_row   = '0;
    bank_data  = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = STAGE_DEPTH - 1; s >= 0; s--) begin
        if (slot_valid[s] && slot_bank[s] == 2'(b)) begin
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
  logic [1:0][STAGE_DEPTH-1:0] slot_fill;

  always_comb begin
    logic [STAGE_DEPTH-1:0] open_slots;

    slot_fill  = '0;
    open_slots = ~slot_valid;
    for (int w = 0; w < 2; w++) begin
      for (int s = STAGE_DEPTH - 1; s >= 0; s--) begin
        if (open_slots[s]) begin
          slot_fill[w]    = '0;
          slot_fill[w][s] = word_valid[w];
        end
      end
      open_slots = open_slots & ~slot_fill[w];
    end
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

    assign second = slot_fill[1][s];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_fill[0][s] || slot_fill[1][s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_port  <= word_port[second];
      stored_index <= word_index[second];
      stored_bank  <= word_bank_of[second];
      stored_row   <= word_row(group_mode, word_port[second], word_index[second][9:2]);
      stored_data  <= word_data[second];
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
  logic [3:0][4:0]  packet_words;
  logic [3:0][4:0]  packet_words_next;
  logic [3:0][10:0] pointer_next;
  logic [1:0][4:0]  word_number;
  logic [3:0][5:0]  release_next;

  always_comb begin
    pointer_next      = pointer;
    packet_words_next = packet_words;
    release_next      = '0;
    word_number       = '0;
    for (int w = 0; w < 2; w++) begin
      if (word_valid[w]) begin
        pointer_next[word_port[w]] = pointer_next[word_port[w]] + 11'd1;
        word_number[w] = word_meta[w][4] ? 5'd1 : packet_words_next[word_port[w]] + 5'd1;
        packet_words_next[word_port[w]] = word_number[w];
        if (word_meta[w][3]) begin
          release_next[word_port[w]] = release_next[word_port[w]] + 6'(PACKET_WORDS) - 6'(word_number[w]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn          <= '0;
      pointer       <= '0;
      packet_words  <= '0;
      release_words <= '0;
    end else begin
      release_words <= release_next;
      if (|word_valid) begin
        turn <= last_adapter + 2'd1;
      end
      pointer      <= pointer_next;
      packet_words <= packet_words_next;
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
      frame_valid     <= word_valid;
      written_pointer <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      frame_port[w]  <= word_port[w];
      frame_start[w] <= word_meta[w][4];
      frame_end[w]   <= word_meta[w][3];
      frame_count[w] <= word_meta[w][2:1];
      frame_bad[w]   <= word_meta[w][0];
      frame_words[w] <= word_number[w];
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (word_valid[0] -> |slot_fill[0]) && (word_valid[1] -> |slot_fill[1]));

endmodule
