// Framing of the packets held in the egress buffer, one queue of descriptors per port.
module egress_descriptors (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       wide4,
  input  logic       wide2,

  input  logic       allocate,           // start word
  input  logic       complete,           // end word that is not a start word
  input  logic [1:0] write_port,
  input  logic       write_cut,
  input  logic       write_done,
  input  logic       write_bad,
  input  logic [1:0] write_last,
  input  logic [4:0] write_length,

  input  logic [3:0] pop,
  input  logic [3:0] pop_two,            // the entry after the head leaves with it
  output logic [3:0] head_valid,
  output logic [3:0] head_cut,
  output logic [3:0] head_done,
  output logic [3:0] head_bad,
  output logic [1:0] head_last [4],
  output logic [4:0] head_length [4],
  output logic [3:0] next_valid,         // the entry after the head, registered
  output logic [3:0] next_cut,
  output logic [3:0] next_done,
  output logic [3:0] next_bad,
  output logic [1:0] next_last [4],
  output logic [4:0] next_length [4],

  output logic       third_valid,        // port 0: the entry after next, registered
  output logic       third_cut,
  output logic       third_done,
  output logic       third_bad,
  output logic [1:0] third_last,
  output logic [4:0] third_length,

  output logic [3:0] room_one,           // registered, see PER-PORT QUEUES
  output logic [3:0] room_margin
);

  // The pool holds 32 descriptors, split between the ports like the egress FIFOs.
  localparam int ENTRIES = 32;
  localparam int START_MARGIN = 3;

  logic       entry_cut [ENTRIES];
  logic       entry_done [ENTRIES];
  logic       entry_bad [ENTRIES];
  logic [1:0] entry_last [ENTRIES];
  logic [4:0] entry_length [ENTRIES];

  logic [4:0] open_index;
  logic [4:0] allocate_index [4];
  logic [4:0] after_index [4];
  logic [4:0] later_index [4];
  logic [4:0] latest_index;              // port 0: two and three entries after the next
  logic [4:0] furthest_index;
  logic       third_valid_next;
  logic [3:0] allocate_port;
  logic [4:0] write_index;
  logic       entry_write;
  logic [3:0] head_hit;
  logic [3:0] after_hit;
  logic [3:0] later_hit;
  logic [3:0] next_done_held;

  // PER-PORT QUEUES
  for (genvar p = 0; p < 4; p++) begin : g_port
    localparam int BITS = (p == 0) ? 5 : (p == 1) ? 4 : 3;

    logic [BITS-1:0] write_pointer;
    logic [BITS-1:0] after_pointer;      // the entry after the head, which a pop loads
    logic [BITS-1:0] later_pointer;
    logic [BITS-1:0] pointer_mask;
    logic [BITS:0]   count;
    logic [BITS:0]   count_next;
    logic [BITS:0]   count_held;
    logic            one_free;
    logic            margin_free;
    logic            port_write;
    logic [BITS:0]   size;
    logic [4:0]      base;

    if (p == 0) begin : g_mask
      assign pointer_mask = wide4 ? 5'd31 : wide2 ? 5'd15 : 5'd7;
      assign size = wide4 ? 6'd32 : wide2 ? 6'd16 : 6'd8;
      assign base = 5'd0;
    end else if (p == 1) begin : g_mask
      assign pointer_mask = wide2 ? 4'd15 : 4'd7;
      assign size = wide2 ? 5'd16 : 5'd8;
      assign base = wide2 ? 5'd16 : 5'd8;
    end else begin : g_mask
      assign pointer_mask = 3'd7;
      assign size = 4'd8;
      assign base = 5'(p * 8);
    end

    assign allocate_port[p] = allocate && (write_port == p[1:0]);
    assign allocate_index[p] = base | 5'(write_pointer);
    assign later_pointer = (after_pointer + 1'b1) & pointer_mask;
    assign after_index[p] = base | 5'(after_pointer);
    assign later_index[p] = base | 5'(later_pointer);
    assign count_next = count + (BITS+1)'(allocate_port[p]) - (BITS+1)'(pop[p]) - (BITS+1)'(pop_two[p]);
    assign count_held = count + (BITS+1)'(allocate_port[p]);

    assign port_write = entry_write && (write_port == p[1:0]);
    assign head_hit[p] = port_write && (count == (allocate ? '0 : (BITS+1)'(1)));
    assign after_hit[p] = port_write && (count == (allocate ? (BITS+1)'(1) : (BITS+1)'(2)));
    assign later_hit[p] = port_write && (count == (allocate ? (BITS+1)'(2) : (BITS+1)'(3)));

    // The room flags feed the crossbar ready from registers. They are judged
    // a cycle early, with room for one more start, and leave out the pops,
    // which only free descriptors and come late from the transmit ready.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        after_pointer <= (BITS)'(1);
        count <= '0;
        one_free <= 1'b1;
        margin_free <= 1'b1;
      end else begin
        if (allocate_port[p]) begin
          write_pointer <= (write_pointer + 1'b1) & pointer_mask;
        end
        if (pop_two[p]) begin
          after_pointer <= (later_pointer + 1'b1) & pointer_mask;
        end else if (pop[p]) begin
          after_pointer <= later_pointer;
        end
        count <= count_next;
        one_free <= (count_held + 1'b1 < size);
        margin_free <= (count_held + (BITS+1)'(START_MARGIN + 1) <= size);
      end
    end

    assign head_valid[p] = (count != '0);

    if (p == 0) begin : g_third
      assign latest_index = base | 5'((later_pointer + 1'b1) & pointer_mask);
      assign furthest_index = base | 5'((later_pointer + 2'd2) & pointer_mask);
      assign third_valid_next = (count_next > (BITS+1)'(2));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_valid[p] <= 1'b0;
        end else begin
          next_valid[p] <= (count_next > (BITS+1)'(1));
        end
      end
    end else begin : g_third
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          next_valid[p] <= 1'b0;
        end else begin
          next_valid[p] <= (count_next > (BITS+1)'(1)) && !pop_two[p];
        end
      end
    end

    assign room_one[p] = one_free;
    assign room_margin[p] = margin_free;

    // The size follows a new width one edge before a one-cycle reset clears the count.
    descriptor_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rst_n |-> !(allocate_port[p] && (count == size) && !pop[p]));

    descriptor_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(pop[p] && (count == '0)) && !(pop_two[p] && (!pop[p] || count < (BITS+1)'(2))));
  end

  // HEADS
  // Each port's head descriptor is held in registers, so that the adapters
  // see it without the pool's read multiplexer. A pop loads the entry after
  // the head, or the one after that when a packet of one word leaves with
  // the head, and a write to the entry loaded in the same cycle is taken
  // directly. Packets do not interleave, so a write meets the head when the
  // queue holds no other descriptor, and each later entry when the queue
  // holds one more.
  for (genvar p = 0; p < 4; p++) begin : g_head
    logic       after_cut;
    logic       after_done;
    logic       after_bad;
    logic [1:0] after_last;
    logic [4:0] after_length;
    logic       later_cut;
    logic       later_done;
    logic       later_bad;
    logic [1:0] later_last;
    logic [4:0] later_length;

    assign after_cut = (after_hit[p] && allocate) ? write_cut : entry_cut[after_index[p]];
    assign after_done = after_hit[p] ? write_done : entry_done[after_index[p]];
    assign after_bad = after_hit[p] ? write_bad : entry_bad[after_index[p]];
    assign after_last = after_hit[p] ? write_last : entry_last[after_index[p]];
    assign after_length = after_hit[p] ? write_length : entry_length[after_index[p]];

    assign later_cut = (later_hit[p] && allocate) ? write_cut : entry_cut[later_index[p]];
    assign later_done = later_hit[p] ? write_done : entry_done[later_index[p]];
    assign later_bad = later_hit[p] ? write_bad : entry_bad[later_index[p]];
    assign later_last = later_hit[p] ? write_last : entry_last[later_index[p]];
    assign later_length = later_hit[p] ? write_length : entry_length[later_index[p]];

    // The entry after the head is held in registers as well, for the
    // adapter's decision to pack a packet behind the head. Port 0 packs up
    // to three packets into a column, so it loads that entry after two pops
    // too and holds the entry after it as well. The other ports mark it not
    // valid for a cycle after two pops instead of reading a third entry.
    logic       latest_cut;
    logic       latest_done;
    logic       latest_bad;
    logic [1:0] latest_last;
    logic [4:0] latest_length;

    if (p == 0) begin : g_latest
      logic latest_hit;
      logic furthest_hit;

      assign latest_hit = entry_write && (write_index == latest_index);
      assign furthest_hit = entry_write && (write_index == furthest_index);
      assign latest_cut = (latest_hit && allocate) ? write_cut : entry_cut[latest_index];
      assign latest_done = latest_hit ? write_done : entry_done[latest_index];
      assign latest_bad = latest_hit ? write_bad : entry_bad[latest_index];
      assign latest_last = latest_hit ? write_last : entry_last[latest_index];
      assign latest_length = latest_hit ? write_length : entry_length[latest_index];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          third_valid <= 1'b0;
        end else begin
          third_valid <= third_valid_next;
        end
      end

      always_ff @(posedge clk) begin
        if (pop_two[p]) begin
          third_cut <= (furthest_hit && allocate) ? write_cut : entry_cut[furthest_index];
          third_done <= furthest_hit ? write_done : entry_done[furthest_index];
          third_bad <= furthest_hit ? write_bad : entry_bad[furthest_index];
          third_last <= furthest_hit ? write_last : entry_last[furthest_index];
          third_length <= furthest_hit ? write_length : entry_length[furthest_index];
        end else if (pop[p]) begin
          third_cut <= latest_cut;
          third_done <= latest_done;
          third_bad <= latest_bad;
          third_last <= latest_last;
          third_length <= latest_length;
        end else begin
          third_cut <= later_cut;
          third_done <= later_done;
          third_bad <= later_bad;
          third_last <= later_last;
          third_length <= later_length;
        end
      end
    end else begin : g_latest
      assign latest_cut = later_cut;
      assign latest_done = later_done;
      assign latest_bad = later_bad;
      assign latest_last = later_last;
      assign latest_length = later_length;
    end

    always_ff @(posedge clk) begin
      if (pop_two[p]) begin
        next_cut[p] <= latest_cut;
        next_done_held[p] <= latest_done;
        next_bad[p] <= latest_bad;
        next_last[p] <= latest_last;
        next_length[p] <= latest_length;
      end else if (pop[p]) begin
        next_cut[p] <= later_cut;
        next_done_held[p] <= later_done;
        next_bad[p] <= later_bad;
        next_last[p] <= later_last;
        next_length[p] <= later_length;
      end else begin
        next_cut[p] <= after_cut;
        next_done_held[p] <= after_done;
        next_bad[p] <= after_bad;
        next_last[p] <= after_last;
        next_length[p] <= after_length;
      end
    end

    assign next_done[p] = next_done_held[p] && next_valid[p];

    always_ff @(posedge clk) begin
      if (pop_two[p]) begin
        head_cut[p] <= later_cut;
        head_done[p] <= later_done;
        head_bad[p] <= later_bad;
        head_last[p] <= later_last;
        head_length[p] <= later_length;
      end else if (pop[p]) begin
        head_cut[p] <= after_cut;
        head_done[p] <= after_done;
        head_bad[p] <= after_bad;
        head_last[p] <= after_last;
        head_length[p] <= after_length;
      end else if (head_hit[p]) begin
        if (allocate) begin
          head_cut[p] <= write_cut;
        end
        head_done[p] <= write_done;
        head_bad[p] <= write_bad;
        head_last[p] <= write_last;
        head_length[p] <= write_length;
      end
    end
  end

  // ENTRY WRITES
  // Packets do not interleave on the crossbar output, so the descriptor that
  // an end word completes is always the one allocated last.
  assign write_index = allocate ? allocate_index[write_port] : open_index;
  assign entry_write = allocate || complete;

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_index <= allocate_index[write_port];
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_cut[write_index] <= write_cut;
    end
  end

  // Each entry's framing fields load through a gate of their own.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && write_index == 5'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The registers are the entry's own, and the pool's arrays only wires:
    // an array written on 32 clocks reads as one memory with 32 write
    // clocks, which an equivalence check does not map to flops.
    logic       done_q;
    logic       bad_q;
    logic [1:0] last_q;
    logic [4:0] length_q;

    always_ff @(posedge entry_clk) begin
      done_q <= write_done;
      bad_q <= write_bad;
      last_q <= write_last;
      length_q <= write_length;
    end

    assign entry_done[e] = done_q;
    assign entry_bad[e] = bad_q;
    assign entry_last[e] = last_q;
    assign entry_length[e] = length_q;
  end

endmodule
