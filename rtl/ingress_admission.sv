// Lane input register, per-port FIFO and descriptor reservations, and lane_rx_ready.
module ingress_admission (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       group_mode,       // 0 4x, 1 2x, 2 1x
  input  logic             table_ready,
  input  logic [3:0][2:0]  word_count_next,  // completed words in each adapter after this cycle

  // lanes at the pins
  input  logic [127:0]     lane_rx_data,
  input  logic [3:0]       lane_rx_valid,
  input  logic [3:0]       lane_rx_sop,
  input  logic [3:0]       lane_rx_eop,
  output logic [3:0]       lane_rx_ready,

  // registered lanes
  output logic [127:0]     lane_data,
  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_sop,
  output logic [3:0]       lane_eop,

  // reservations given back
  input  logic [3:0][5:0]  release_words,    // unused part of ended packets' 18 words
  input  logic             free_valid,
  input  logic [1:0]       free_port,
  input  logic [4:0]       free_words,       // words read out or dropped
  input  logic             retire_valid,
  input  logic [1:0]       retire_port
);

  localparam int PACKET_WORDS = 18;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    lane_data <= lane_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_sop   <= '0;
      lane_eop   <= '0;
    end else begin
      lane_valid <= lane_rx_valid;
      lane_sop   <= lane_rx_sop;
      lane_eop   <= lane_rx_eop;
    end
  end

  // STARTS PER PORT
  logic [3:0]      lane_start;
  logic [3:0][2:0] starts;

  assign lane_start = lane_valid & lane_sop;

  always_comb begin
    starts = '0;
    case (group_mode)
      2'd0: begin
        starts[0] = 3'(lane_start[0]) + 3'(lane_start[1]) + 3'(lane_start[2]) + 3'(lane_start[3]);
      end
      2'd1: begin
        starts[0] = 3'(lane_start[0]) + 3'(lane_start[1]);
        starts[1] = 3'(lane_start[2]) + 3'(lane_start[3]);
      end
      default: begin
        for (int p = 0; p < 4; p++) begin
          starts[p] = 3'(lane_start[p]);
        end
      end
    endcase
  end

  // MODE SIZES
  // Ready must cover the starts of three cycles: the one in the input register,
  // and the two that the PCS may still make on a ready that was already sent.
  logic [11:0] fifo_words;
  logic [5:0]  port_descriptors;
  logic [11:0] word_margin;
  logic [5:0]  descriptor_margin;
  logic [3:0]  port_exists;

  always_comb begin
    case (group_mode)
      2'd0: begin
        fifo_words        = 12'd1024;
        port_descriptors  = 6'd32;
        word_margin       = 12'(3 * 2 * PACKET_WORDS);
        descriptor_margin = 6'd6;
        port_exists       = 4'b0001;
      end
      2'd1: begin
        fifo_words        = 12'd512;
        port_descriptors  = 6'd16;
        word_margin       = 12'(3 * 2 * PACKET_WORDS);
        descriptor_margin = 6'd6;
        port_exists       = 4'b0011;
      end
      default: begin
        fifo_words        = 12'd256;
        port_descriptors  = 6'd8;
        word_margin       = 12'(3 * PACKET_WORDS);
        descriptor_margin = 6'd3;
        port_exists       = 4'b1111;
      end
    endcase
  end

  // RETURNS
  // Words and descriptors come back a cycle late, to keep the scheduler's
  // issue decision off the path to lane_rx_ready.
  logic       free_late_valid;
  logic [1:0] free_late_port;
  logic [4:0] free_late_words;
  logic       retire_late_valid;
  logic [1:0] retire_late_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_late_valid   <= 1'b0;
      retire_late_valid <= 1'b0;
    end else begin
      free_late_valid   <= free_valid;
      retire_late_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_late_port   <= free_port;
    free_late_words  <= free_words;
    retire_late_port <= retire_port;
  end

  // CREDITS
  // One start can complete two adapter words at once (the empty end word of the
  // packet it ends, and a packet of one lane word), and the starts of three more
  // cycles reach the adapter after ready falls. Ready therefore also falls while
  // the port's adapter will still hold words after this cycle, and the adapters
  // are sized for what those cycles can complete.
  logic [3:0][11:0] word_credit;
  logic [3:0][11:0] word_credit_next;
  logic [3:0][5:0]  descriptors_used;
  logic [3:0][5:0]  descriptors_used_next;
  logic [3:0][2:0]  port_words;
  logic [2:0]       word_limit;
  logic [3:0]       port_ready_next;

  always_comb begin
    case (group_mode)
      2'd0: begin
        port_words = {9'd0, word_count_next[0]};
        word_limit = 3'd3;
      end
      2'd1: begin
        port_words = {6'd0, word_count_next[2], word_count_next[0]};
        word_limit = 3'd3;
      end
      default: begin
        port_words = word_count_next;
        word_limit = 3'd2;
      end
    endcase
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      word_credit_next[p] = word_credit[p]
                          - 12'(starts[p]) * 12'(PACKET_WORDS)
                          + 12'(release_words[p])
                          + ((free_late_valid && free_late_port == 2'(p)) ? 12'(free_late_words) : 12'd0);
      descriptors_used_next[p] = descriptors_used[p]
                               + 6'(starts[p])
                               - ((retire_late_valid && retire_late_port == 2'(p)) ? 6'd1 : 6'd0);
      port_ready_next[p] = table_ready
                        && port_exists[p]
                        && word_credit_next[p] >= word_margin
                        && port_descriptors - descriptors_used_next[p] >= descriptor_margin
                        && port_words[p] < word_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_credit      <= {4{fifo_words}};
      descriptors_used <= '0;
    end else begin
      word_credit      <= word_credit_next;
      descriptors_used <= descriptors_used_next;
    end
  end

  // READY
  logic [3:0] lane_ready_next;

  always_comb begin
    case (group_mode)
      2'd0:    lane_ready_next = {4{port_ready_next[0]}};
      2'd1:    lane_ready_next = {{2{port_ready_next[1]}}, {2{port_ready_next[0]}}};
      default: lane_ready_next = port_ready_next;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rx_ready <= '0;
    end else begin
      lane_rx_ready <= lane_ready_next;
    end
  end

  // CHECKS
  // Checks against the width also sample rst_n. Disable iff reads it after the edge, and at the
  // only edge of a one-cycle reset the credits are still those of the old width.
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rst_n |-> word_credit[p] <= fifo_words);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rst_n |-> descriptors_used[p] <= port_descriptors);
  end

endmodule
