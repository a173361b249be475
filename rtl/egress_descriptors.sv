// Framing of the packets held in the egress buffer, one queue of descriptors per port.
module egress_descriptors (
  input  logic       clk,
  input  logic       rst_n,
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
  output logic [3:0] head_valid,
  output logic [3:0] head_cut,
  output logic [3:0] head_done,
  output logic [3:0] head_bad,
  output logic [1:0] head_last [4],
  output logic [4:0] head_length [4],

  output logic [3:0] room_one,           // at least one free descriptor after this cycle
  output logic [3:0] room_margin         // enough free descriptors to start packets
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
  logic [4:0] head_index [4];
  logic [3:0] allocate_port;
  logic [4:0] write_index;

  // PER-PORT QUEUES
  for (genvar p = 0; p < 4; p++) begin : g_port
    localparam int BITS = (p == 0) ? 5 : (p == 1) ? 4 : 3;

    logic [BITS-1:0] write_pointer;
    logic [BITS-1:0] read_pointer;
    logic [BITS-1:0] pointer_mask;
    logic [BITS:0]   count;
    logic [BITS:0]   count_next;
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
    assign head_index[p] = base | 5'(read_pointer);
    assign count_next = count + (BITS+1)'(allocate_port[p]) - (BITS+1)'(pop[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (allocate_port[p]) begin
          write_pointer <= (write_pointer + 1'b1) & pointer_mask;
        end
        if (pop[p]) begin
          read_pointer <= (read_pointer + 1'b1) & pointer_mask;
        end
        count <= count_next;
      end
    end

    assign head_valid[p] = (count != '0);
    assign room_one[p] = (count_next < size);
    assign room_margin[p] = (count_next + (BITS+1)'(START_MARGIN) <= size);

    descriptor_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(allocate_port[p] && (count == size) && !pop[p]));

    descriptor_underflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(pop[p] && (count == '0)));
  end

  // HEADS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_cut[p] = entry_cut[head_index[p]];
      head_done[p] = entry_done[head_index[p]];
      head_bad[p] = entry_bad[head_index[p]];
      head_last[p] = entry_last[head_index[p]];
      head_length[p] = entry_length[head_index[p]];
    end
  end

  // ENTRY WRITES
  // Packets do not interleave on the crossbar output, so the descriptor that
  // an end word completes is always the one allocated last.
  assign write_index = allocate ? allocate_index[write_port] : open_index;

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_index <= allocate_index[write_port];
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_cut[write_index] <= write_cut;
    end
    if (allocate || complete) begin
      entry_done[write_index] <= write_done;
      entry_bad[write_index] <= write_bad;
      entry_last[write_index] <= write_last;
      entry_length[write_index] <= write_length;
    end
  end

endmodule
