// Maintenance unit on crossbar port 6: checks, forwards and answers maintenance packets.
module maintenance_unit #(
  parameter int GROUPS       = 6,
  parameter int WIDTH        = 144,
  parameter int OWN_PORT     = 6,
  parameter int MAX_LANES    = 21,                  // lane words in the longest packet taken
  parameter int COPIES       = 6                    // copies of out_ready, one for each slice of the word
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [11:0]                   width_map,

  input  logic                          in_valid,
  input  logic [WIDTH-1:0]              in_word,
  output logic                          in_ready,

  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_word,
  input  logic [COPIES-1:0]             out_ready,

  output logic [GROUPS-1:0]             cfg_req_valid,
  output logic [GROUPS-1:0]             cfg_req_write,
  output logic [GROUPS-1:0]             cfg_req_kind,
  output logic [GROUPS-1:0][1:0]        cfg_req_port,
  output logic [GROUPS-1:0][7:0]        cfg_req_dest,
  output logic [GROUPS-1:0][7:0]        cfg_req_wdata,
  input  logic [GROUPS-1:0]             cfg_rsp_valid,
  input  logic [GROUPS-1:0][15:0]       cfg_rsp_data,
  output logic [GROUPS-1:0]             cfg_done_valid,
  output logic [GROUPS-1:0][1:0]        cfg_done_port
);

  localparam int SIDE        = WIDTH - 16;
  localparam int STORE_WORDS = MAX_LANES / 4;       // whole words; the last lane word is kept apart

  typedef enum logic [3:0] {
    RECEIVE,
    CHECK,
    DECODE,
    ACCESS,
    WAIT_PARTITION,
    BUILD,
    REGENERATE,
    SEND,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic   access_write;                             // the request being served is a write

  // RECEIVE
  logic [127:0] in_data;
  logic [15:0]  in_side;
  logic         accept;
  logic [2:0]   in_lanes;
  logic         receiving;
  logic [2:0]   word_index;
  logic [4:0]   lane_count;
  logic [5:0]   lane_sum;
  logic         oversize;
  logic         bad_end;

  assign in_data  = in_word[127:0];
  assign in_side  = in_word[SIDE+15:SIDE];
  assign accept   = in_valid && in_ready;
  assign in_lanes = {1'b0, in_side[13:12]} + 3'd1;
  assign lane_sum = (in_side[15] ? 6'd0 : {1'b0, lane_count}) + {3'b000, in_lanes};

  logic packet_word;                                // a word of the packet is accepted

  assign packet_word = accept && (in_side[15] || receiving);

  logic [2:0] source_group;
  logic [1:0] source_port;
  logic       route_valid;
  logic [2:0] route_group;
  logic [1:0] route_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      word_index <= '0;
      oversize   <= 1'b0;
      bad_end    <= 1'b0;
    end else if (packet_word) begin
      receiving  <= !in_side[14];
      word_index <= in_side[15] ? 3'd1 : word_index + {2'b00, word_index != 3'd7};

      if (in_side[15]) begin
        oversize <= 1'b0;
      end else if (lane_sum > 6'(MAX_LANES)) begin
        oversize <= 1'b1;
      end

      bad_end <= in_side[14] && !in_side[15] && in_side[0];
    end
  end

  // LANE COUNT
  logic lane_load;
  logic lane_clk;

  assign lane_load = (packet_word && (in_side[15] || !oversize)) || ((state == BUILD) && !packet_word);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_count <= '0;
    end else if (packet_word) begin
      lane_count <= lane_sum[4:0];
    end else begin
      lane_count <= access_write ? 5'd3 : 5'd4;
    end
  end

  // HEADER FIELDS
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept && in_side[15]),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    source_group <= in_side[6:4];
    source_port  <= in_side[3:2];
    route_valid  <= in_side[0];
    route_group  <= in_side[11:9];
    route_port   <= in_side[8:7];
  end

  logic end_accepted;

  assign end_accepted = accept && in_side[14] && (in_side[15] || receiving);

  // PACKET STORE
  // The store loads once a packet, so every word has its own clock gate instead of a hold multiplexer.
  logic [STORE_WORDS-1:0][127:0] store_word;
  logic [31:0]                   store_last;
  logic [STORE_WORDS:0]          store_load;
  logic [STORE_WORDS:0]          store_clock;
  logic [127:0]                  store_word0_next;
  logic [127:0]                  response_word;
  logic                          write_word;

  assign write_word = accept && (in_side[15] || (receiving && !oversize));

  for (genvar w = 0; w <= STORE_WORDS; w++) begin : g_store
    if (w == 0) begin : g_first
      assign store_load[w] = (write_word && in_side[15]) || (state == BUILD);
    end else begin : g_rest
      assign store_load[w] = write_word && !in_side[15] && (word_index == 3'(w));
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_load[w]),
      .test_enable (scan_en),
      .gated_clk   (store_clock[w])
    );
  end

  // The response leaves the request's priority and transaction ID where they are, so
  // those fields of the first word load only with a start word, through a gate of their own.
  logic start_clock;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (write_word && in_side[15] && (state != BUILD)),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  assign store_word0_next = (state == BUILD) ? response_word : in_data;

  for (genvar w = 0; w < STORE_WORDS; w++) begin : g_store_word
    logic [127:0] value;

    if (w == 0) begin : g_first
      always_ff @(posedge store_clock[w]) begin
        value[127:120] <= store_word0_next[127:120];
        value[117:88]  <= store_word0_next[117:88];
        value[79:0]    <= store_word0_next[79:0];
      end

      always_ff @(posedge start_clock) begin
        value[119:118] <= in_data[119:118];         // packet_priority
        value[87:80]   <= in_data[87:80];           // transaction_id
      end
    end else begin : g_rest
      always_ff @(posedge store_clock[w]) begin
        value <= in_data;
      end
    end

    assign store_word[w] = value;
  end

  always_ff @(posedge store_clock[STORE_WORDS]) begin
    store_last <= in_data[127:96];
  end

  // Lane words past the store read as 0, so that every index of the CRC pass is defined.
  logic [31:0][31:0] lane_word;

  for (genvar k = 0; k < STORE_WORDS * 4; k++) begin : g_lane_word
    assign lane_word[k] = store_word[k / 4][127 - 32 * (k % 4) -: 32];
  end
  assign lane_word[MAX_LANES-1] = store_last;
  assign lane_word[31:MAX_LANES] = '0;

  // CRC PASS
  // The CRC is linear, so the share of each lane word is taken from a zero state one
  // cycle ahead and only the 16-bit state runs round the loop. A pass therefore reads a
  // lane word into a register, registers its share, and then folds it into the state.
  logic [4:0]  fetch_index;
  logic [31:0] fetch_data;
  logic [31:0] crc_word;
  logic        crc_word_valid;
  logic        crc_word_last;                       // the last lane word, of which only the upper half counts
  logic [15:0] word_share_next;
  logic [15:0] word_share;
  logic        share_valid;
  logic        share_last;
  logic [15:0] share_field;                         // lower half of the lane word, the received CRC on the last
  logic        crc_pass;
  logic [15:0] crc;
  logic [15:0] crc_shifted;
  logic [15:0] crc_next;
  logic        crc_last;
  logic        substitute_hop;
  logic [7:0]  new_hop;
  logic [15:0] received_crc;
  logic [15:0] packet_crc;                          // result of the last pass

  always_comb begin
    fetch_data = lane_word[fetch_index];
    if (fetch_index == 5'd0) begin
      fetch_data[31:26] = 6'b000000;
    end
    if (fetch_index == 5'd1 && substitute_hop) begin
      fetch_data[15:8] = new_hop;
    end
  end

  crc16 u_word_share (
    .crc_in          (16'h0000),
    .data            (crc_word),
    .upper_half_only (crc_word_last),
    .crc_out         (word_share_next)
  );

  crc16 u_state_shift (
    .crc_in          (crc),
    .data            (32'h0),
    .upper_half_only (share_last),
    .crc_out         (crc_shifted)
  );

  assign crc_pass = (state == CHECK) || (state == REGENERATE);
  assign crc_next = crc_shifted ^ word_share;
  assign crc_last = share_valid && share_last;

  // FIELDS
  logic [1:0]  packet_priority;
  logic [7:0]  destination_id;
  logic [7:0]  source_id;
  logic [7:0]  transaction_id;
  logic [3:0]  ttype;
  logic [3:0]  size;
  logic [7:0]  hop_count;
  logic [23:0] offset;
  logic [31:0] write_value;
  logic [2:0]  route_width;
  logic        route_port_present;
  logic        route_ok;
  logic        read_request;
  logic        write_request;

  assign packet_priority = lane_word[0][23:22];
  assign destination_id  = lane_word[0][15:8];
  assign source_id       = lane_word[0][7:0];
  assign ttype           = lane_word[1][31:28];
  assign size            = lane_word[1][27:24];
  assign transaction_id  = lane_word[1][23:16];
  assign hop_count       = lane_word[1][15:8];
  assign offset          = lane_word[2][23:0];
  assign write_value     = lane_word[3];

  // Width code 0 is 4x with port 0 alone, 1 is 2x with ports 0 and 1, 2 and 3 are 1x with four ports.
  always_comb begin
    route_width = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (route_group == 3'(g)) begin
        route_width = {1'b0, width_map[2*g+1 -: 2]};
      end
    end
  end

  always_comb begin
    case (route_width)
      3'd0:    route_port_present = route_port == 2'd0;
      3'd1:    route_port_present = !route_port[1];
      default: route_port_present = 1'b1;
    endcase
  end

  assign route_ok      = route_valid && (route_group < 3'(GROUPS)) && route_port_present;
  assign read_request  = (ttype == 4'd0) && (size == 4'd0) && (lane_count == 5'd4);
  assign write_request = (ttype == 4'd1) && (size == 4'd0) && (lane_count == 5'd5);

  logic decode_drop;
  logic drop;

  assign decode_drop = drop
                       || (packet_crc != received_crc)
                       || (lane_count < 5'd3)
                       || ((hop_count != 8'd0) && !route_ok)
                       || ((hop_count == 8'd0) && !read_request && !write_request);

  // REGISTERS
  logic [31:0] local_read_data;
  logic        remote;
  logic        remote_kind;
  logic [4:0]  remote_port;
  logic [7:0]  remote_destination;
  logic [15:0] time_to_live;
  logic        local_write;
  logic        drop_increment;

  assign local_write    = (state == ACCESS) && access_write && !remote;
  assign drop_increment = (state == FINISH) && drop;

  maintenance_registers #(
    .SWITCH_PORTS (GROUPS * 4)
  ) u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .offset             (offset),
    .write_data         (write_value),
    .write_enable       (local_write),
    .request_port       ({source_group, source_port}),
    .width_map          (width_map),
    .drop_increment     (drop_increment),
    .read_data          (local_read_data),
    .remote             (remote),
    .remote_kind        (remote_kind),
    .remote_port        (remote_port),
    .remote_destination (remote_destination),
    .time_to_live       (time_to_live)
  );

  // PARTITION ACCESS
  logic        issue;
  logic [2:0]  pending_group;
  logic        pending_kind;
  logic        partition_answer;
  logic [15:0] partition_data;
  logic [31:0] read_value;

  assign issue = (state == ACCESS) && remote;

  // Answers are registered as they arrive, so the long wires from the partitions end at flops.
  logic [GROUPS-1:0]       answer_valid;
  logic [GROUPS-1:0][15:0] answer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= cfg_rsp_data;
  end

  always_comb begin
    partition_answer = 1'b0;
    partition_data   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pending_group == 3'(g)) begin
        partition_answer = answer_valid[g];
        partition_data   = answer_data[g];
      end
    end
  end

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_group <= remote_port[4:2];
    pending_kind  <= remote_kind;
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (((state == ACCESS) && !remote) || ((state == WAIT_PARTITION) && partition_answer)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == ACCESS) begin
      read_value <= access_write ? 32'h0 : local_read_data;
    end else begin
      read_value <= pending_kind ? {16'h0, partition_data} : {24'h0, partition_data[7:0]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_cfg
    logic request_load;
    logic request_clk;

    assign request_load = issue && (remote_port[4:2] == 3'(g));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_req_valid[g]  <= 1'b0;
        cfg_done_valid[g] <= 1'b0;
        cfg_done_port[g]  <= '0;
      end else begin
        cfg_req_valid[g]  <= request_load;
        cfg_done_valid[g] <= (state == FINISH) && (source_group == 3'(g));
        if ((state == FINISH) && (source_group == 3'(g))) begin
          cfg_done_port[g] <= source_port;
        end
      end
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!rst_n) begin
        cfg_req_write[g] <= 1'b0;
        cfg_req_kind[g]  <= 1'b0;
        cfg_req_port[g]  <= '0;
        cfg_req_dest[g]  <= '0;
        cfg_req_wdata[g] <= '0;
      end else begin
        cfg_req_write[g] <= access_write;
        cfg_req_kind[g]  <= remote_kind;
        cfg_req_port[g]  <= remote_port[1:0];
        cfg_req_dest[g]  <= remote_destination;
        cfg_req_wdata[g] <= write_value[7:0];
      end
    end
  end

  // RESPONSE
  logic [31:0] response_header;
  logic [31:0] response_transaction;

  // The response uses 8-bit device IDs (transport type 0) whatever the request carried.
  assign response_header      = {6'b000000, 2'b00, packet_priority, 2'b00, 4'd8, source_id, destination_id};
  assign response_transaction = {access_write ? 4'd3 : 4'd2, 4'd0, transaction_id, 8'hFF, 8'h00};
  assign response_word        = access_write ? {response_header, response_transaction, 64'h0}
                                             : {response_header, response_transaction, read_value, 32'h0};

  // SEND
  logic [2:0]  send_index;
  logic [2:0]  send_words;
  logic [2:0]  last_index;
  logic [1:0]  last_lane;
  logic [2:0]  destination_group;
  logic [1:0]  destination_port;
  logic [2:0]  origin_group;
  logic [1:0]  origin_port;
  logic [127:0] send_data;
  logic [15:0] send_side;
  logic        send_load;
  logic        word_waiting;                        // a word of the packet is still to be loaded
  logic        out_accept;
  logic        start_left;
  logic [3:0]  tick;                                // cycles into the current unit of 16
  logic [15:0] live_left;                           // units of 16 cycles left to the start word
  logic        live_out;                            // live_left is 0
  logic        expired;

  assign send_words = 3'((lane_count + 5'd3) >> 2);
  assign last_index = send_words - 3'd1;
  assign last_lane  = 2'(lane_count - 5'd1);
  assign out_accept = out_valid && out_ready[0];
  assign word_waiting = (state == SEND) && (send_index != send_words);
  assign send_load    = word_waiting && (!out_valid || out_accept) && !expired;

  // A packet that has started to leave is always sent to its end, so the limit only holds the start word.
  assign expired    = (state == SEND) && !start_left && !out_accept && live_out;

  logic [7:0][127:0] send_source;

  assign send_source[STORE_WORDS-1:0] = store_word;
  assign send_source[STORE_WORDS]     = {store_last, 96'h0};
  assign send_source[7:STORE_WORDS+1] = '0;

  always_comb begin
    send_data = send_source[send_index];

    if (send_index == 3'd0 && substitute_hop) begin
      send_data[79:72] = new_hop;
    end

    if (send_index == last_index) begin
      for (int l = 0; l < 4; l++) begin
        if (l == int'(last_lane)) begin
          send_data[111 - 32 * l -: 16] = packet_crc;
        end else if (l > int'(last_lane)) begin
          send_data[127 - 32 * l -: 32] = 32'h0;
        end
      end
    end
  end

  assign send_side = {send_index == 3'd0,
                      send_index == last_index,
                      (send_index == last_index) ? last_lane : 2'd3,
                      destination_group,
                      destination_port,
                      origin_group,
                      origin_port,
                      1'b0,
                      send_index == 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (send_load) begin
      out_valid <= 1'b1;
    end else if (out_accept || expired) begin
      out_valid <= 1'b0;
    end
  end

  // Each slice of the word loads on its own copy of out_ready. A word loaded as the
  // time to live expires is never marked valid.
  localparam int SLICE_WIDTH = (WIDTH + COPIES - 1) / COPIES;

  logic [WIDTH-1:0] send_word;

  assign send_word = {send_side, send_data};

  for (genvar s = 0; s < COPIES; s++) begin : g_out_slice
    localparam int LOW  = s * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    logic slice_load;

    assign slice_load = out_ready[s] ? word_waiting : (word_waiting && !out_valid);

    always_ff @(posedge clk) begin
      if (slice_load) begin
        out_word[HIGH:LOW] <= send_word[HIGH:LOW];
      end
    end
  end

  // The count runs down from the time to live, which no write changes during a send,
  // and its end is kept in a flag to leave the comparison out of the late drop path.
  always_ff @(posedge clk) begin
    if (state != SEND) begin
      send_index <= '0;
      start_left <= 1'b0;
      tick       <= '0;
    end else begin
      if (send_load) begin
        send_index <= send_index + 3'd1;
      end
      if (out_accept) begin
        start_left <= 1'b1;
      end
      if (!start_left) begin
        tick <= tick + 4'd1;
      end
    end
  end

  logic live_clk;

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      ((state != SEND) || (!start_left && (tick == 4'hF) && !live_out)),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (state != SEND) begin
      live_left <= time_to_live;
      live_out  <= time_to_live == 16'h0000;
    end else begin
      live_left <= live_left - 16'd1;
      live_out  <= live_left == 16'd1;
    end
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE:        if (end_accepted) state_next = CHECK;
      CHECK:          if (crc_last) state_next = DECODE;
      DECODE:         state_next = decode_drop ? FINISH : (hop_count != 8'd0) ? REGENERATE : ACCESS;
      ACCESS:         state_next = remote ? WAIT_PARTITION : BUILD;
      WAIT_PARTITION: if (partition_answer) state_next = BUILD;
      BUILD:          state_next = REGENERATE;
      REGENERATE:     if (crc_last) state_next = SEND;
      SEND:           if ((out_accept && out_word[SIDE+14]) || expired) state_next = FINISH;
      FINISH:         state_next = RECEIVE;
      default:        state_next = RECEIVE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= RECEIVE;
      in_ready <= 1'b0;
    end else begin
      state    <= state_next;
      in_ready <= state_next == RECEIVE;
    end
  end

  // Drop decisions: oversized or bad at the end of the check, CRC, route and request in decode, time to live in send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      case (state)
        RECEIVE: drop <= 1'b0;
        CHECK:   if (crc_last) drop <= oversize || bad_end;
        DECODE:  drop <= decode_drop;
        SEND:    if (expired) drop <= 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (crc_pass) begin
      fetch_index    <= fetch_index + 5'd1;
      crc_word_valid <= 1'b1;
      crc_word_last  <= fetch_index == lane_count - 5'd1;
      share_valid    <= crc_word_valid;
      share_last     <= crc_word_last;
    end else begin
      fetch_index    <= '0;
      crc_word_valid <= 1'b0;
      crc_word_last  <= 1'b0;
      share_valid    <= 1'b0;
      share_last     <= 1'b0;
    end
  end

  // CRC REGISTERS
  logic pass_clk;
  logic crc_clk;
  logic result_clk;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (crc_pass),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    crc_word    <= fetch_data;
    word_share  <= word_share_next;
    share_field <= crc_word[15:0];
  end

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (!crc_pass || share_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_pass ? crc_next : 16'hFFFF;
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (crc_pass && crc_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    packet_crc   <= crc_next;
    received_crc <= share_field;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      substitute_hop <= 1'b0;
    end else if (state == RECEIVE) begin
      substitute_hop <= 1'b0;
    end else if (state == DECODE) begin
      substitute_hop <= hop_count != 8'd0;
    end
  end

  // REQUEST AND ADDRESS
  logic decode_clk;
  logic address_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    new_hop      <= hop_count - 8'd1;
    access_write <= write_request;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((state == DECODE) || (state == BUILD)),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (state == DECODE) begin
      destination_group <= route_group;
      destination_port  <= route_port;
      origin_group      <= source_group;
      origin_port       <= source_port;
    end else begin
      destination_group <= source_group;
      destination_port  <= source_port;
      origin_group      <= 3'(OWN_PORT);
      origin_port       <= 2'd0;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && state != RECEIVE));
      assert (!(accept && !in_side[1] && in_side[11:9] != 3'(OWN_PORT)));
      assert (!(out_valid && state != SEND));
      assert (!(issue && (remote_port[4:2] >= 3'(GROUPS))));
    end
  end

endmodule
