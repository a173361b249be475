// Packs the lane words of one ingress port into 128-bit words.
module ingress_adapter #(
  parameter int LANES = 4,
  parameter int SLOTS = 4                         // completed words and the open one
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lane_enable,      // lanes of this port in the group's mode
  input  logic [32*LANES-1:0]   lane_data,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_sop,
  input  logic [LANES-1:0]      lane_eop,
  input  logic [1:0]            take,             // words moved to staging this cycle
  output logic [2:0]            word_count,       // completed words waiting
  output logic [2:0]            word_count_next,  // and after this cycle's take and walk
  output logic [1:0][127:0]     head_data,
  output logic [1:0][4:0]       head_meta,        // start, end, lane words less one, bad
  output logic [1:0]            start_count,
  output logic [1:0][8:0]       start_header      // maintenance flag, destination ID
);

  localparam int MAX_LANE_WORDS = 69;
  localparam int IDLE_LIMIT     = 63;
  localparam int SLOT_BITS      = $clog2(SLOTS);

  // slot a given number of places after another, round the ring
  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot, input logic [2:0] step);
    logic [3:0] sum;

    sum = 4'(slot) + 4'(step);
    slot_after = SLOT_BITS'(sum % 4'(SLOTS));
  endfunction

  // STATE
  logic [SLOTS-1:0][3:0][31:0] slot_data;
  logic [SLOTS-1:0][4:0]       slot_meta;
  logic [SLOT_BITS-1:0]        head;
  logic [SLOT_BITS-1:0]        tail;             // slot of the open word
  logic [2:0]            completed;
  logic                  packet_open;
  logic                  partial_start;
  logic [1:0]            fill;
  logic [6:0]            lane_words;
  logic [5:0]            idle_cycles;

  // LANE WALK
  logic [LANES-1:0]       place;
  logic [LANES-1:0][1:0]  place_offset;
  logic [LANES-1:0][1:0]  place_position;
  logic [3:0]             close;
  logic [3:0][4:0]        close_meta;
  logic [2:0]             offset;
  logic                   open_walk;
  logic                   start_walk;
  logic [2:0]             fill_walk;
  logic [6:0]             words_walk;
  logic [2:0]             starts;
  logic [1:0][8:0]        headers;
  logic                   any_word;
  logic                   timeout;

  always_comb begin
    place          = '0;
    place_offset   = '0;
    place_position = '0;
    close          = '0;
    close_meta     = '0;
    offset         = '0;
    open_walk      = packet_open;
    start_walk     = partial_start;
    fill_walk      = {1'b0, fill};
    words_walk     = lane_words;
    any_word       = |(lane_valid & lane_enable);
    timeout        = packet_open && !any_word && (idle_cycles == 6'(IDLE_LIMIT));

    for (int i = 0; i < LANES; i++) begin
      if (lane_enable[i] && lane_valid[i]) begin
        if (lane_sop[i]) begin
          // A start inside an open packet ends that packet as bad, even when its
          // current word is still empty, so that every packet has an end word.
          if (open_walk) begin
            close[offset[1:0]]      = 1'b1;
            close_meta[offset[1:0]] = {start_walk, 1'b1, (fill_walk == 3'd0) ? 2'd0 : 2'(fill_walk - 3'd1), 1'b1};
            offset                  = offset + 3'd1;
          end

          place[i]          = 1'b1;
          place_offset[i]   = offset[1:0];
          place_position[i] = 2'd0;
          open_walk  = 1'b1;
          start_walk = 1'b1;
          fill_walk  = 3'd1;
          words_walk = 7'd1;

          // single lane word
          if (lane_eop[i]) begin
            close[offset[1:0]]      = 1'b1;
            close_meta[offset[1:0]] = {1'b1, 1'b1, 2'd0, 1'b1};
            offset                  = offset + 3'd1;
            open_walk               = 1'b0;
            start_walk              = 1'b0;
            fill_walk               = 3'd0;
          end
        end else if (open_walk) begin
          if (words_walk == 7'(MAX_LANE_WORDS)) begin
            // over length: end here and drop the rest up to the next start
            close[offset[1:0]]      = 1'b1;
            close_meta[offset[1:0]] = {start_walk, 1'b1, 2'(fill_walk - 3'd1), 1'b1};
            offset                  = offset + 3'd1;
            open_walk               = 1'b0;
            start_walk              = 1'b0;
            fill_walk               = 3'd0;
          end else begin
            place[i]          = 1'b1;
            place_offset[i]   = offset[1:0];
            place_position[i] = fill_walk[1:0];
            words_walk        = words_walk + 7'd1;
            if (lane_eop[i] || fill_walk == 3'd3) begin
              close[offset[1:0]]      = 1'b1;
              close_meta[offset[1:0]] = {start_walk, lane_eop[i], fill_walk[1:0], 1'b0};
              offset                  = offset + 3'd1;
              start_walk              = 1'b0;
              fill_walk               = 3'd0;
              if (lane_eop[i]) begin
                open_walk = 1'b0;
              end
            end else begin
              fill_walk = fill_walk + 3'd1;
            end
          end
        end
      end
    end

    // idle timeout of an open packet
    if (timeout) begin
      close[0]      = 1'b1;
      close_meta[0] = {partial_start, 1'b1, (fill == 2'd0) ? 2'd0 : fill - 2'd1, 1'b1};
      offset        = 3'd1;
      open_walk     = 1'b0;
      start_walk    = 1'b0;
      fill_walk     = 3'd0;
    end
  end

  // STARTS
  // Every start word opens a packet whatever the state, so the starts and their
  // headers come straight from the lanes, ahead of the walk.
  always_comb begin
    starts  = '0;
    headers = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_enable[i] && lane_valid[i] && lane_sop[i]) begin
        if (starts < 3'd2) begin
          headers[starts[0]] = {lane_data[32*i+16 +: 4] == 4'd8, lane_data[32*i+8 +: 8]};
        end
        starts = starts + 3'd1;
      end
    end
  end

  // SLOT WRITE
  // Every lane word of a slot has its own gated clock, because it loads once a packet word.
  // The open word's slot is a register of its own, which keeps the ring's modulo
  // off the path to those gates.
  logic [SLOT_BITS-1:0] partial_slot;

  assign partial_slot = tail;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar q = 0; q < 4; q++) begin : g_word
      logic        word_clk;
      logic        word_load;
      logic [31:0] word_value;
      logic [31:0] word_stored;

      always_comb begin
        word_load  = 1'b0;
        word_value = lane_data[31:0];
        for (int i = 0; i < LANES; i++) begin
          if (place[i] && slot_after(partial_slot, {1'b0, place_offset[i]}) == SLOT_BITS'(k) && ~place_position[i] == 2'(q)) begin
            word_load  = 1'b1;
            word_value = lane_data[32*i +: 32];
          end
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_stored <= word_value;
      end

      assign slot_data[k][q] = word_stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if (close[o]) begin
        slot_meta[slot_after(partial_slot, 3'(o))] <= close_meta[o];
      end
    end
  end

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= '0;
      tail          <= '0;
      completed     <= '0;
      packet_open   <= 1'b0;
      partial_start <= 1'b0;
      fill          <= '0;
      lane_words    <= '0;
      idle_cycles   <= '0;
    end else begin
      head          <= slot_after(head, {1'b0, take});
      tail          <= slot_after(tail, offset);
      completed     <= word_count_next;
      packet_open   <= open_walk;
      partial_start <= start_walk;
      fill          <= fill_walk[1:0];
      lane_words    <= words_walk;
      if (!packet_open || any_word) begin
        idle_cycles <= '0;
      end else begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  // OUTPUTS
  assign word_count      = completed;
  assign word_count_next = completed - {1'b0, take} + offset;
  // The ring need not fill a power of two, so the heads are picked by compare.
  logic [SLOT_BITS-1:0] next_head;

  assign next_head = slot_after(head, 3'd1);

  always_comb begin
    head_data = '0;
    head_meta = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (head == SLOT_BITS'(k)) begin
        head_data[0] = slot_data[k];
        head_meta[0] = slot_meta[k];
      end
      if (next_head == SLOT_BITS'(k)) begin
        head_data[1] = slot_data[k];
        head_meta[1] = slot_meta[k];
      end
    end
  end
  assign start_count  = starts[1:0];
  assign start_header = headers;

  // CHECKS
  logic [3:0] slots_needed;

  assign slots_needed = {1'b0, completed} - {2'b0, take} + {1'b0, offset} + {3'b0, open_walk && fill_walk != 3'd0};

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slots_needed <= 4'(SLOTS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) starts <= 3'd2);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) {1'b0, take} <= completed);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tail == slot_after(head, completed));

endmodule
