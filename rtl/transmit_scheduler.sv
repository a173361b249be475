// Picks the next packet round-robin over the ports and sends it on xbar_tx.
module transmit_scheduler #(
  parameter int CREDITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          group_mode,
  input  logic [2:0]          group_id,

  // heads of the descriptor queue
  input  logic [3:0]          head_valid,
  input  logic [3:0][4:0]     head_index,
  input  logic [3:0]          head_ready,
  input  logic [3:0]          head_dropping,
  input  logic [3:0]          head_maintenance,
  output logic                pick_valid,
  output logic [1:0]          pick_port,

  // packet being sent
  output logic [4:0]          current_index,
  input  logic [5:0]          current_route,    // valid, crossbar port, egress port
  input  logic                current_complete,
  input  logic [4:0]          current_words,
  input  logic [1:0]          current_count,
  input  logic                current_bad,

  // words stored
  input  logic [3:0][10:0]    written_pointer,
  output logic [1:0]          query_port,
  output logic [9:0]          query_index,
  input  logic                query_hit,

  // bank read
  output logic                read_valid,
  output logic [1:0]          read_bank,
  output logic [7:0]          read_row,
  input  logic [127:0]        read_data,

  // maintenance unit finished a port's packet
  input  logic                done_valid,
  input  logic [1:0]          done_port,

  // reservations and counters
  output logic                free_valid,
  output logic [1:0]          free_port,
  output logic [4:0]          free_words,
  output logic                retire_valid,
  output logic [1:0]          retire_port,
  output logic                drop_valid,
  output logic [1:0]          drop_port,

  // crossbar output port register
  output logic [127:0]        xbar_tx_data,
  output logic [15:0]         xbar_tx_side,
  output logic                xbar_tx_valid,
  input  logic                xbar_tx_ready
);

  // MODE
  logic [9:0] index_mask;
  logic [3:0] port_exists;

  always_comb begin
    case (group_mode)
      2'd0: begin
        index_mask  = 10'h3ff;
        port_exists = 4'b0001;
      end
      2'd1: begin
        index_mask  = 10'h1ff;
        port_exists = 4'b0011;
      end
      default: begin
        index_mask  = 10'h0ff;
        port_exists = 4'b1111;
      end
    endcase
  end

  // CURRENT PACKET
  logic             current_active;
  logic [1:0]       current_port;
  logic             current_first;
  logic             current_dropping;
  logic             current_maintenance;
  logic [4:0]       current_sent;
  logic [3:0][10:0] read_pointer;
  logic [10:0]      word_pointer;
  logic [9:0]       word_index;

  assign word_pointer = read_pointer[current_port];
  assign word_index   = word_pointer[9:0] & index_mask;
  assign query_port   = current_port;
  assign query_index  = word_index;

  // ISSUE
  // A word of a packet that is not complete yet is there once the port's write
  // pointer has passed it and staging no longer holds it.
  logic [3:0] in_flight;
  logic       word_taken;
  logic       word_stored;
  logic       issue;
  logic       last_word;
  logic       retire;

  assign word_taken  = current_complete || word_pointer != written_pointer[current_port];
  assign word_stored = word_taken && !query_hit;
  assign issue       = current_active && !current_dropping && word_stored && in_flight < 4'(CREDITS);
  assign last_word   = current_complete && current_sent + 5'd1 == current_words;
  assign retire      = (issue && last_word) || (current_active && current_dropping);

  assign read_valid  = issue;
  assign read_bank   = word_index[1:0] + current_port;

  always_comb begin
    case (group_mode)
      2'd0:    read_row = word_index[9:2];
      2'd1:    read_row = {current_port[0], word_index[8:2]};
      default: read_row = {current_port, word_index[7:2]};
    endcase
  end

  // PICK
  logic [1:0] round_robin;
  logic [3:0] blocked;
  logic [3:0] eligible;
  logic       pick_dropping;

  always_comb begin
    logic [1:0] port;

    port = '0;
    for (int p = 0; p < 4; p++) begin
      eligible[p] = port_exists[p] && head_valid[p] && head_ready[p] && !blocked[p];
    end
    pick_valid = 1'b0;
    pick_port  = round_robin;
    if (!current_active || retire) begin
      for (int k = 3; k >= 0; k--) begin
        port = round_robin + 2'(k);
        if (eligible[port]) begin
          pick_valid = 1'b1;
          pick_port  = port;
        end
      end
    end
    pick_dropping = head_dropping[pick_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active      <= 1'b0;
      current_port        <= '0;
      current_index       <= '0;
      current_first       <= 1'b0;
      current_dropping    <= 1'b0;
      current_maintenance <= 1'b0;
      current_sent        <= '0;
      round_robin         <= '0;
      blocked             <= '0;
    end else begin
      if (pick_valid) begin
        current_active      <= 1'b1;
        current_port        <= pick_port;
        current_index       <= head_index[pick_port];
        current_first       <= 1'b1;
        current_dropping    <= pick_dropping;
        current_maintenance <= head_maintenance[pick_port];
        current_sent        <= '0;
        round_robin         <= pick_port + 2'd1;
      end else if (retire) begin
        current_active <= 1'b0;
      end else if (issue) begin
        current_first <= 1'b0;
        current_sent  <= current_sent + 5'd1;
      end
      for (int p = 0; p < 4; p++) begin
        if (pick_valid && pick_port == 2'(p) && head_maintenance[p] && !pick_dropping) begin
          blocked[p] <= 1'b1;
        end else if (done_valid && done_port == 2'(p)) begin
          blocked[p] <= 1'b0;
        end
      end
    end
  end

  // READ POINTERS AND RELEASE
  logic [4:0] dropped_words;

  assign dropped_words = current_words;

  assign free_valid   = issue || (current_active && current_dropping);

  // Each port's read pointer loads through its own gate, reset included.
  for (genvar p = 0; p < 4; p++) begin : g_read
    logic read_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (free_valid && current_port == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n) begin
        read_pointer[p] <= '0;
      end else begin
        read_pointer[p] <= word_pointer + 11'(free_words);
      end
    end
  end

  assign free_port    = current_port;
  assign free_words   = issue ? 5'd1 : dropped_words;
  assign retire_valid = retire;
  assign retire_port  = current_port;
  assign drop_valid   = retire && (current_dropping || current_bad);
  assign drop_port    = current_port;

  // SIDEBAND
  logic [15:0] side;
  logic        route_flag;

  always_comb begin
    route_flag = current_maintenance ? current_route[5] : 1'b1;
    side[15]    = current_first;
    side[14]    = last_word;
    side[13:12] = last_word ? current_count : 2'd3;
    side[11:9]  = current_route[4:2];
    side[8:7]   = current_route[1:0];
    side[6:4]   = group_id;
    side[3:2]   = current_port;
    side[1]     = current_maintenance;
    side[0]     = current_first ? route_flag : (last_word && current_bad);
  end

  // READ PIPELINE
  // The side travels beside the bank read: pin register, macro, read register.
  logic [2:0]       stage_valid;
  logic [2:0][15:0] stage_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_side <= {stage_side[1:0], side};
  end

  // OUTPUT QUEUE AND PORT REGISTER
  // Every issued word holds a credit until it leaves, so the queue behind the
  // read register never fills. The read register is written into the queue's
  // tail in every valid cycle, and the tail moves on only when the port
  // register did not take the word, so xbar_tx_ready reaches no queue enable.
  logic [3:0][143:0] queue_word;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [2:0]        queue_count;
  logic              depart;
  logic              output_load;
  logic              queue_pop;
  logic              queue_push;

  // Both outcomes of the port register are prepared from registered state, and
  // xbar_tx_ready only chooses between them, because it arrives late.
  logic       push_moving;
  logic       push_holding;
  logic       pop_moving;
  logic [2:0] count_moving;
  logic [2:0] count_holding;

  assign depart        = xbar_tx_valid && xbar_tx_ready;
  assign output_load   = !xbar_tx_valid || xbar_tx_ready;
  assign pop_moving    = queue_count != 3'd0;
  assign push_moving   = stage_valid[2] && queue_count != 3'd0;
  assign push_holding  = stage_valid[2];
  assign count_moving  = queue_count + 3'(push_moving) - 3'(pop_moving);
  assign count_holding = queue_count + 3'(push_holding);
  assign queue_pop     = output_load && pop_moving;
  assign queue_push    = output_load ? push_moving : push_holding;

  // Queue entries and the port register load on gated clocks, so that their
  // enables reach one gate each rather than 144 hold multiplexers.
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic         entry_clk;
    logic [143:0] entry_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && queue_tail == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {stage_side[2], read_data};
    end

    assign queue_word[q] = entry_value;
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (queue_count != 3'd0) begin
      xbar_tx_data <= queue_word[queue_head][127:0];
    end else begin
      xbar_tx_data <= read_data;
    end
  end

  // The sideband is reset and cleared between words, so that the route
  // fields at the partition's edge are never unknown after a reset. Its gate
  // also opens in reset, since output_load is unknown before the first one.
  logic side_clk;

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (!rst_n) begin
      xbar_tx_side <= '0;
    end else if (queue_count != 3'd0) begin
      xbar_tx_side <= queue_word[queue_head][143:128];
    end else if (stage_valid[2]) begin
      xbar_tx_side <= stage_side[2];
    end else begin
      xbar_tx_side <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_tx_valid <= 1'b0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      in_flight     <= '0;
    end else begin
      if (output_load) begin
        xbar_tx_valid <= queue_count != 3'd0 || stage_valid[2];
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= output_load ? count_moving : count_holding;
      in_flight   <= in_flight + 4'(issue) - 4'(depart);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_flight <= 4'(CREDITS));
  // The FIFO check also samples rst_n, since the mask follows a new width one edge before a
  // one-cycle reset clears the pointers.
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rst_n |-> 11'(written_pointer[p] - read_pointer[p]) <= 11'({1'b0, index_mask} + 11'd1));
  end

endmodule
