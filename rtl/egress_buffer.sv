// Egress banks of even and odd words, with their pin registers and access arbitration.
module egress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         stage_full,
  input  logic         head_valid,
  input  logic         head_bank,
  input  logic [7:0]   head_addr,
  input  logic [127:0] head_data,
  input  logic         second_valid,
  input  logic         second_bank,
  input  logic [7:0]   second_addr,
  input  logic [127:0] second_data,
  output logic         retire_head,
  output logic         retire_second,

  input  logic [3:0]   read_request,
  input  logic [3:0]   read_bank,
  input  logic [7:0]   read_addr [4],
  output logic [3:0]   read_grant,
  input  logic         pair_request,     // port 0 in 4x: the next word as well, from the other bank
  input  logic [7:0]   pair_addr,
  output logic         pair_grant,
  input  logic [3:0]   streaming,        // the port's started packet is still arriving

  output logic [3:0]   return_to,        // per port, its read data is on return_data this cycle
  output logic [3:0]   return_odd,       // and its first word comes from the odd bank
  output logic         return_pair,      // port 0 takes a word from each bank
  output logic [127:0] return_data [2]
);

  logic [3:0] bank_request [2];
  logic [1:0] read_wanted;
  logic [1:0] write_forced;
  logic [1:0] write_head_here;
  logic [1:0] write_second_here;
  logic [1:0] read_here;
  logic [1:0] read_port [2];
  logic [1:0] rotate [2];
  logic       pair_wanted;
  logic [7:0] port0_addr [2];
  logic [1:0] pair_here;

  logic [1:0]   pin_enable;
  logic [1:0]   pin_write;
  logic [7:0]   pin_addr [2];
  logic [127:0] pin_wdata [2];
  logic [1:0]   pin_read;
  logic [1:0]   pin_port [2];
  logic [1:0]   pin_pair;

  // READ REQUESTS BY BANK
  // A pair is asked for only in 4x, where port 0 reads alone, and only when
  // its first word's bank is not taken by a write, so that the two words
  // always return together or the first alone.
  assign pair_wanted = read_request[0] && pair_request && !write_forced[read_bank[0]];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = read_request[p] && (read_bank[p] == b[0]);
      end
      bank_request[b][0] = bank_request[b][0] || (pair_wanted && (read_bank[0] != b[0]));
      read_wanted[b] = |bank_request[b];
      port0_addr[b] = (read_bank[0] == b[0]) ? read_addr[0] : pair_addr;
    end
  end

  // WRITE SELECTION
  // Reads win a bank, except that a full queue writes its head first so that
  // the word arriving from the input port register always finds a slot.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_forced[b] = stage_full && head_valid && (head_bank == b[0]);
    end
  end

  assign retire_head = head_valid && (write_forced[head_bank] || !read_wanted[head_bank]);
  assign retire_second = retire_head && second_valid && (second_bank != head_bank) && !read_wanted[second_bank];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_head_here[b] = retire_head && (head_bank == b[0]);
      write_second_here[b] = retire_second && (second_bank == b[0]);
    end
  end

  // ROUND-ROBIN READ GRANT
  // A read of the port whose started packet is still arriving goes first,
  // because that packet began with two words in hand and its next word is
  // due at the lanes within a word's time. One packet arrives at a time.
  logic [1:0] streaming_read;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      streaming_read[b] = |(bank_request[b] & streaming);
      read_here[b] = 1'b0;
      read_port[b] = 2'd0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (bank_request[b][rotate[b] + offset[1:0]] && !write_forced[b] &&
            (!streaming_read[b] || streaming[rotate[b] + offset[1:0]])) begin
          read_here[b] = 1'b1;
          read_port[b] = rotate[b] + offset[1:0];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_grant[p] = (read_here[0] && (read_port[0] == p[1:0])) || (read_here[1] && (read_port[1] == p[1:0]));
    end
    for (int b = 0; b < 2; b++) begin
      pair_here[b] = read_here[b] && (read_port[b] == 2'd0) && (read_bank[0] != b[0]);
    end
  end

  assign pair_grant = |pair_here;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        rotate[b] <= 2'd0;
      end else if (read_here[b]) begin
        rotate[b] <= read_port[b] + 2'd1;
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        pin_enable[b] <= 1'b0;
        pin_write[b] <= 1'b0;
        pin_read[b] <= 1'b0;
        pin_pair[b] <= 1'b0;
      end else begin
        pin_pair[b] <= pair_here[b];
        pin_enable[b] <= write_head_here[b] || write_second_here[b] || read_here[b];
        pin_write[b] <= write_head_here[b] || write_second_here[b];
        pin_read[b] <= read_here[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      pin_port[b] <= read_port[b];
      pin_wdata[b] <= (head_bank == b[0]) ? head_data : second_data;
      if (write_head_here[b]) begin
        pin_addr[b] <= head_addr;
      end else if (write_second_here[b]) begin
        pin_addr[b] <= second_addr;
      end else begin
        pin_addr[b] <= (read_port[b] == 2'd0) ? port0_addr[b] : read_addr[read_port[b]];
      end
    end
  end

  // BANKS
  sram_256x128 u_bank_even (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pin_enable[0]),
    .write   (pin_write[0]),
    .addr    (pin_addr[0]),
    .wdata   (pin_wdata[0]),
    .rdata   (return_data[0])
  );

  sram_256x128 u_bank_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pin_enable[1]),
    .write   (pin_write[1]),
    .addr    (pin_addr[1]),
    .wdata   (pin_wdata[1]),
    .rdata   (return_data[1])
  );

  // READ RETURN
  // The returning port is decoded a cycle early, so that the bank data
  // select and the prefetch writes start from registers.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        return_to[p] <= 1'b0;
        return_odd[p] <= 1'b0;
      end else begin
        return_to[p] <= (pin_read[0] && (pin_port[0] == p[1:0])) || (pin_read[1] && (pin_port[1] == p[1:0]));
        return_odd[p] <= pin_read[1] && (pin_port[1] == p[1:0]) && !pin_pair[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pair <= 1'b0;
    end else begin
      return_pair <= |pin_pair;
    end
  end

endmodule
