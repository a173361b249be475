// Packet descriptors of the group's ports, shared out by width mode.
module descriptor_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          group_mode,

  // starts from the adapters
  input  logic [3:0][1:0]     start_count,
  input  logic [3:0][1:0][8:0] start_header,

  // route lookup
  input  logic [1:0]          lookup_port,
  output logic                lookup_pending,
  output logic [7:0]          lookup_dest,
  output logic                lookup_maintenance,
  input  logic                lookup_take,
  input  logic                result_valid,
  input  logic [7:0]          result_route,
  input  logic                result_cut,
  input  logic                result_drop,

  // framing from staging
  input  logic [1:0]          frame_valid,
  input  logic [1:0][1:0]     frame_port,
  input  logic [1:0]          frame_start,
  input  logic [1:0]          frame_end,
  input  logic [1:0][4:0]     frame_words,
  input  logic [1:0][1:0]     frame_count,
  input  logic [1:0]          frame_bad,

  // head of each port, for the transmit scheduler
  output logic [3:0]          head_valid,
  output logic [3:0][4:0]     head_index,
  output logic [3:0]          head_ready,
  output logic [3:0]          head_dropping,
  output logic [3:0]          head_maintenance,
  input  logic                pick_valid,
  input  logic [1:0]          pick_port,

  // packet being sent
  input  logic [4:0]          current_index,
  output logic [5:0]          current_route,    // valid, crossbar port, egress port
  output logic                current_complete,
  output logic [4:0]          current_words,
  output logic [1:0]          current_count,
  output logic                current_bad
);

  // ENTRY FIELDS
  logic [31:0][7:0] entry_route;      // destination ID until the lookup, then the route byte
  logic [31:0]      entry_maintenance;
  logic [31:0]      entry_routed;
  logic [31:0]      entry_cut;
  logic [31:0]      entry_drop;
  logic [31:0]      entry_started;
  logic [31:0]      entry_complete;
  logic [31:0][4:0] entry_words;
  logic [31:0][1:0] entry_count;
  logic [31:0]      entry_bad;

  // PORT POINTERS
  logic [3:0][5:0] allocate_pointer;
  logic [3:0][5:0] lookup_pointer;
  logic [3:0][5:0] frame_pointer;
  logic [3:0][5:0] head_pointer;

  function automatic logic [4:0] entry_of(input logic [1:0] mode, input logic [1:0] port, input logic [4:0] pointer);
    case (mode)
      2'd0:    entry_of = pointer;
      2'd1:    entry_of = {port[0], pointer[3:0]};
      default: entry_of = {port, pointer[2:0]};
    endcase
  endfunction

  function automatic logic [1:0] port_adapter(input logic [1:0] mode, input logic [1:0] port);
    case (mode)
      2'd0:    port_adapter = 2'd0;
      2'd1:    port_adapter = {port[0], 1'b0};
      default: port_adapter = port;
    endcase
  endfunction

  // ALLOCATION
  // An entry belongs to one port in each mode, so it takes its header from that
  // port's adapter: the first start of the cycle at the port's pointer, the second one after it.
  logic [3:0][1:0] port_starts;
  logic [31:0]     allocate;
  logic [31:0][8:0] allocate_header;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_starts[p] = start_count[port_adapter(group_mode, 2'(p))];
      if (p > 0 && group_mode == 2'd0) begin
        port_starts[p] = '0;
      end
      if (p > 1 && group_mode == 2'd1) begin
        port_starts[p] = '0;
      end
    end
  end

  always_comb begin
    logic [1:0] owner;
    logic [4:0] offset_mask;
    logic [4:0] first;

    for (int e = 0; e < 32; e++) begin
      case (group_mode)
        2'd0: begin
          owner       = 2'd0;
          offset_mask = 5'h1f;
        end
        2'd1: begin
          owner       = {1'b0, 5'(e) >= 5'd16};
          offset_mask = 5'h0f;
        end
        default: begin
          owner       = 2'(e / 8);
          offset_mask = 5'h07;
        end
      endcase
      first              = allocate_pointer[owner][4:0] & offset_mask;
      allocate[e]        = (port_starts[owner] != 2'd0 && (5'(e) & offset_mask) == first)
                        || (port_starts[owner] == 2'd2 && (5'(e) & offset_mask) == ((first + 5'd1) & offset_mask));
      allocate_header[e] = ((5'(e) & offset_mask) == first) ? start_header[port_adapter(group_mode, owner)][0]
                                                             : start_header[port_adapter(group_mode, owner)][1];
    end
  end

  // LOOKUP
  logic [4:0] lookup_entry;
  logic [4:0] result_entry;

  assign lookup_entry       = entry_of(group_mode, lookup_port, lookup_pointer[lookup_port][4:0]);
  assign lookup_pending     = lookup_pointer[lookup_port] != allocate_pointer[lookup_port];
  assign lookup_dest        = entry_route[lookup_entry];
  assign lookup_maintenance = entry_maintenance[lookup_entry];

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= lookup_entry;
  end

  // FRAMING
  // The second word of a cycle belongs to the next packet when the first word ended one of the same port.
  logic [1:0][4:0] frame_entry;
  logic [3:0][5:0] frame_pointer_next;

  always_comb begin
    frame_pointer_next = frame_pointer;
    for (int w = 0; w < 2; w++) begin
      frame_entry[w] = entry_of(group_mode, frame_port[w], frame_pointer_next[frame_port[w]][4:0]);
      if (frame_valid[w] && frame_end[w]) begin
        frame_pointer_next[frame_port[w]] = frame_pointer_next[frame_port[w]] + 6'd1;
      end
    end
  end

  // ENTRY WRITES
  // The route byte of an entry loads through its own gate, on allocation or
  // on its lookup result.
  for (genvar e = 0; e < 32; e++) begin : g_route
    logic route_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e] || (result_valid && result_entry == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (route_clk)
    );

    always_ff @(posedge route_clk) begin
      entry_route[e] <= allocate[e] ? allocate_header[e][7:0] : result_route;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (allocate[e]) begin
        entry_maintenance[e] <= allocate_header[e][8];
      end
      for (int w = 0; w < 2; w++) begin
        if (frame_valid[w] && frame_end[w] && frame_entry[w] == 5'(e)) begin
          entry_words[e] <= frame_words[w];
          entry_count[e] <= frame_count[w];
          entry_bad[e]   <= frame_bad[w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_routed   <= '0;
      entry_cut      <= '0;
      entry_drop     <= '0;
      entry_started  <= '0;
      entry_complete <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (allocate[e]) begin
          entry_routed[e]   <= 1'b0;
          entry_cut[e]      <= 1'b0;
          entry_drop[e]     <= 1'b0;
          entry_started[e]  <= 1'b0;
          entry_complete[e] <= 1'b0;
        end else begin
          if (result_valid && result_entry == 5'(e)) begin
            entry_routed[e] <= 1'b1;
            entry_cut[e]    <= result_cut;
            entry_drop[e]   <= result_drop;
          end
          for (int w = 0; w < 2; w++) begin
            if (frame_valid[w] && frame_entry[w] == 5'(e)) begin
              if (frame_start[w]) begin
                entry_started[e] <= 1'b1;
              end
              if (frame_end[w]) begin
                entry_complete[e] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      frame_pointer    <= '0;
      head_pointer     <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        allocate_pointer[p] <= allocate_pointer[p] + 6'(port_starts[p]);
      end
      frame_pointer <= frame_pointer_next;
      if (pick_valid) begin
        head_pointer[pick_port] <= head_pointer[pick_port] + 6'd1;
      end
    end
  end

  // The lookup pointers load through a gate each, reset included.
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    logic lookup_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (lookup_take && lookup_port == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        lookup_pointer[p] <= '0;
      end else begin
        lookup_pointer[p] <= lookup_pointer[p] + 6'd1;
      end
    end
  end

  // HEADS
  // Ready to leave: routed, and complete or a cut-through whose first word is stored.
  logic [31:0] entry_ready;
  logic [31:0] entry_dropping;

  assign entry_ready    = entry_routed & (entry_complete | (entry_cut & entry_started));
  assign entry_dropping = entry_complete & (entry_drop | entry_bad);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_index[p]       = entry_of(group_mode, 2'(p), head_pointer[p][4:0]);
      head_valid[p]       = head_pointer[p] != allocate_pointer[p];
      head_ready[p]       = entry_ready[head_index[p]];
      head_dropping[p]    = entry_dropping[head_index[p]];
      head_maintenance[p] = entry_maintenance[head_index[p]];
    end
  end

  assign current_route    = {entry_route[current_index][7], entry_route[current_index][4:0]};
  assign current_complete = entry_complete[current_index];
  assign current_words    = entry_words[current_index];
  assign current_count    = entry_count[current_index];
  assign current_bad      = entry_bad[current_index];

  // CHECKS
  logic [5:0] port_share;

  assign port_share = (group_mode == 2'd0) ? 6'd32 : (group_mode == 2'd1) ? 6'd16 : 6'd8;

  // Each route result lands in its entry at the end of the table's read cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lookup_take |=> result_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_valid |-> !allocate[result_entry]);
  // The share check also samples rst_n, since the share follows a new width one edge before a
  // one-cycle reset clears the pointers.
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rst_n |-> 6'(allocate_pointer[p] - head_pointer[p]) <= port_share);
  end

endmodule
