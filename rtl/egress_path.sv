// Egress side of a lane group, from the crossbar output to the transmit lanes.
module egress_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   group_id,
  input  logic [11:0]  width_map,

  input  logic [127:0] xbar_rx_data,
  input  logic [15:0]  xbar_rx_side,
  input  logic         xbar_rx_valid,
  output logic         xbar_rx_ready,

  output logic [127:0] lane_tx_data,
  output logic [3:0]   lane_tx_valid,
  output logic [3:0]   lane_tx_sop,
  output logic [3:0]   lane_tx_eop,
  output logic [3:0]   lane_tx_error,
  input  logic [3:0]   lane_tx_ready
);

  // WIDTH MODE
  logic [1:0] own_code;
  logic       wide4;
  logic       wide2;
  logic       wide1;
  logic [5:0] cut_group;                 // source groups wide enough for cut-through
  logic       word_cut;

  always_comb begin
    case (group_id)
      3'd0: own_code = width_map[1:0];
      3'd1: own_code = width_map[3:2];
      3'd2: own_code = width_map[5:4];
      3'd3: own_code = width_map[7:6];
      3'd4: own_code = width_map[9:8];
      default: own_code = width_map[11:10];
    endcase
  end

  // The map comes from the configuration port's register, which changes two
  // edges before the reset acts, so this decode changes at the edge before,
  // with the group's mode. It is not reset, and the reset loads the values of
  // the new width.
  always_ff @(posedge clk) begin
    wide4 <= (own_code == 2'd0);
    wide2 <= (own_code == 2'd1);
    wide1 <= own_code[1];
    for (int s = 0; s < 6; s++) begin
      cut_group[s] <= own_code[1] || (own_code == 2'd1 && !width_map[2*s+1]) || (width_map[2*s +: 2] == 2'd0);
    end
  end

  // INPUT PORT REGISTER
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_start;
  logic         rx_end;
  logic [1:0]   rx_last;
  logic [1:0]   rx_port;                 // port of this group, folded by the width mode
  logic [2:0]   rx_source;
  logic         rx_flag;
  logic         rx_take;
  logic         unused_side;

  assign rx_take = xbar_rx_valid && xbar_rx_ready;
  assign unused_side = |{xbar_rx_side[11:9], xbar_rx_side[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_take;
    end
  end

  logic rx_clk;

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_take),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data <= xbar_rx_data;
    rx_start <= xbar_rx_side[15];
    rx_end <= xbar_rx_side[14];
    rx_last <= xbar_rx_side[13:12];
    rx_port <= wide4 ? 2'd0 : wide2 ? {1'b0, xbar_rx_side[7]} : xbar_rx_side[8:7];
    rx_source <= xbar_rx_side[6:4];
    rx_flag <= xbar_rx_side[0];
  end

  // WORD DECODE
  logic [1:0] word_port;
  logic [3:0] arrive;
  logic       word_bank;
  logic [7:0] word_addr;
  logic [3:0] arrive_bank;
  logic [7:0] arrive_addr [4];
  logic       word_bad;
  logic [4:0] word_count;
  logic [4:0] word_length;
  logic       open;
  logic [1:0] open_port;
  logic       open_next;
  logic [1:0] open_port_next;

  assign word_port = rx_port;
  assign word_bank = arrive_bank[word_port];
  assign word_addr = arrive_addr[word_port];
  assign word_bad = rx_end && !rx_start && rx_flag;
  assign word_length = rx_start ? 5'd1 : word_count + 5'd1;

  // A packet from the maintenance unit (port 6) waits for its end.
  always_comb begin
    case (rx_source)
      3'd0: word_cut = cut_group[0];
      3'd1: word_cut = cut_group[1];
      3'd2: word_cut = cut_group[2];
      3'd3: word_cut = cut_group[3];
      3'd4: word_cut = cut_group[4];
      3'd5: word_cut = cut_group[5];
      default: word_cut = 1'b0;
    endcase
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrive[p] = rx_valid && (word_port == p[1:0]);
    end
  end

  assign open_next = rx_valid ? !rx_end : open;
  assign open_port_next = rx_valid ? word_port : open_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_port <= 2'd0;
      word_count <= 5'd0;
    end else begin
      open <= open_next;
      open_port <= open_port_next;
      if (rx_valid) begin
        word_count <= word_length;
      end
    end
  end

  // STAGING
  logic         stage_full;
  logic         stage_room;
  logic         head_valid;
  logic [1:0]   head_port;
  logic         head_bank;
  logic [7:0]   head_addr;
  logic [127:0] head_data;
  logic         second_valid;
  logic [1:0]   second_port;
  logic         second_bank;
  logic [7:0]   second_addr;
  logic [127:0] second_data;
  logic         retire_head;
  logic         retire_second;

  egress_staging u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (rx_valid),
    .push_port     (word_port),
    .push_bank     (word_bank),
    .push_addr     (word_addr),
    .push_data     (rx_data),
    .retire_head   (retire_head),
    .retire_second (retire_second),
    .full          (stage_full),
    .room          (stage_room),
    .head_valid    (head_valid),
    .head_port     (head_port),
    .head_bank     (head_bank),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .second_valid  (second_valid),
    .second_port   (second_port),
    .second_bank   (second_bank),
    .second_addr   (second_addr),
    .second_data   (second_data)
  );

  // BANKS
  logic [3:0]   read_request;
  logic [3:0]   read_bank;
  logic [7:0]   read_addr [4];
  logic [3:0]   read_grant;
  logic [127:0] return_data [2];
  logic [1:0]   written [4];
  logic [3:0]   port_return;
  logic [3:0]   port_return_odd;
  logic         pair_request;
  logic [7:0]   pair_addr;
  logic         pair_grant;
  logic         return_pair;
  logic [3:0]   streaming;

  egress_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_full    (stage_full),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .second_valid  (second_valid),
    .second_bank   (second_bank),
    .second_addr   (second_addr),
    .second_data   (second_data),
    .retire_head   (retire_head),
    .retire_second (retire_second),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .read_grant    (read_grant),
    .pair_request  (pair_request),
    .pair_addr     (pair_addr),
    .pair_grant    (pair_grant),
    .streaming     (streaming),
    .return_to     (port_return),
    .return_odd    (port_return_odd),
    .return_pair   (return_pair),
    .return_data   (return_data)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      written[p] = {1'b0, retire_head && (head_port == p[1:0])} + {1'b0, retire_second && (second_port == p[1:0])};
    end
  end

  // DESCRIPTORS
  logic [3:0] head_pop;
  logic [3:0] head_pop_two;
  logic [1:0] desc_next_last [4];
  logic [3:0] desc_valid;
  logic [3:0] desc_cut;
  logic [3:0] desc_done;
  logic [3:0] desc_bad;
  logic [1:0] desc_last [4];
  logic [4:0] desc_length [4];
  logic [3:0] desc_next_valid;
  logic [3:0] desc_next_cut;
  logic [3:0] desc_next_done;
  logic [3:0] desc_next_bad;
  logic [4:0] desc_next_length [4];
  logic [3:0] desc_room_one;
  logic [3:0] desc_room_margin;
  logic       desc_third_valid;
  logic       desc_third_cut;
  logic       desc_third_done;
  logic       desc_third_bad;
  logic [1:0] desc_third_last;
  logic [4:0] desc_third_length;

  egress_descriptors u_descriptors (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wide4        (wide4),
    .wide2        (wide2),
    .allocate     (rx_valid && rx_start),
    .complete     (rx_valid && !rx_start && rx_end),
    .write_port   (word_port),
    .write_cut    (word_cut),
    .write_done   (rx_end),
    .write_bad    (word_bad),
    .write_last   (rx_last),
    .write_length (word_length),
    .pop          (head_pop),
    .pop_two      (head_pop_two),
    .head_valid   (desc_valid),
    .head_cut     (desc_cut),
    .head_done    (desc_done),
    .head_bad     (desc_bad),
    .head_last    (desc_last),
    .head_length  (desc_length),
    .next_valid   (desc_next_valid),
    .next_cut     (desc_next_cut),
    .next_done    (desc_next_done),
    .next_bad     (desc_next_bad),
    .next_last    (desc_next_last),
    .next_length  (desc_next_length),
    .third_valid  (desc_third_valid),
    .third_cut    (desc_third_cut),
    .third_done   (desc_third_done),
    .third_bad    (desc_third_bad),
    .third_last   (desc_third_last),
    .third_length (desc_third_length),
    .room_one     (desc_room_one),
    .room_margin  (desc_room_margin)
  );

  // PREFETCH POOL
  // Twelve words in four groups of three slots. Outside 1x, port 0 takes the
  // group of port 2 as well (six words) and port 1 one slot of the group of
  // port 3 (four words). In 1x every port has its own three. Every slot is
  // written from one of the two bank outputs, so sharing adds no data
  // multiplexer. Outside 1x the two groups of port 0 hold its even and its
  // odd words, so that both banks can return to it in one cycle.
  logic [127:0] incoming0;
  logic [3:0]   group_odd;
  logic [127:0] group_data [4];
  logic [2:0]   group_write [4];
  logic [127:0] pool [4][3];
  logic [5:0]   slot_write0;
  logic [3:0]   slot_write1;
  logic [2:0]   slot_write2;
  logic [2:0]   slot_write3;
  logic [127:0] slot_value0 [6];
  logic [127:0] slot_value1 [4];

  assign group_odd[0] = wide1 && port_return_odd[0];
  assign group_odd[1] = port_return_odd[1];
  assign group_odd[2] = wide1 ? port_return_odd[2] : 1'b1;
  assign group_odd[3] = wide1 ? port_return_odd[3] : port_return_odd[1];

  assign group_write[0] = slot_write0[2:0];
  assign group_write[1] = slot_write1[2:0];
  assign group_write[2] = wide1 ? slot_write2 : slot_write0[5:3];
  assign group_write[3] = wide1 ? slot_write3 : {2'b00, slot_write1[3]};

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_data[g] = group_odd[g] ? return_data[1] : return_data[0];

    for (genvar j = 0; j < 3; j++) begin : g_slot
      logic         slot_clk;
      logic [127:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write[g][j]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= group_data[g];
      end

      assign pool[g][j] = value;
    end
  end

  assign incoming0 = port_return_odd[0] ? return_data[1] : return_data[0];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_value0[j] = pool[0][j];
      slot_value0[j + 3] = pool[2][j];
      slot_value1[j] = pool[1][j];
    end
    slot_value1[3] = pool[3][0];
  end

  // ADAPTERS
  logic [3:0]   column_load;
  logic [3:0]   column_valid;
  logic [127:0] column_data0;
  logic [3:0]   column_sop0;
  logic [1:0]   column_sop1;
  logic         column_sop2;
  logic         column_sop3;
  logic [3:0]   column_lanes0;
  logic [3:0]   column_eop0;
  logic [3:0]   column_error0;
  logic [63:0]  column_data1;
  logic [1:0]   column_lanes1;
  logic [1:0]   column_eop1;
  logic [1:0]   column_error1;
  logic [31:0]  column_data2;
  logic         column_lanes2;
  logic         column_eop2;
  logic         column_error2;
  logic [31:0]  column_data3;
  logic         column_lanes3;
  logic         column_eop3;
  logic         column_error3;
  logic [3:0]   words_room;
  logic [3:0]   words_spare;
  logic [3:0]   packet_room;

  egress_adapter #(.PORT(0), .MAX_LANES(4), .DEPTH(6), .PTR_BITS(9)) u_adapter0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wide4            (wide4),
    .wide2            (wide2),
    .arrive           (arrive[0]),
    .arrive_open      (open && (open_port == 2'd0)),
    .arrive_bank      (arrive_bank[0]),
    .arrive_addr      (arrive_addr[0]),
    .written          (written[0]),
    .read_request     (read_request[0]),
    .read_bank        (read_bank[0]),
    .read_addr        (read_addr[0]),
    .read_grant       (read_grant[0]),
    .pair_request     (pair_request),
    .pair_addr        (pair_addr),
    .pair_grant       (pair_grant),
    .return_valid     (port_return[0]),
    .return_pair      (return_pair),
    .incoming         (incoming0),
    .even_word        (return_data[0]),
    .odd_word         (return_data[1]),
    .slot_write       (slot_write0),
    .slot_value       (slot_value0),
    .head_valid       (desc_valid[0]),
    .head_cut         (desc_cut[0]),
    .head_done        (desc_done[0]),
    .head_bad         (desc_bad[0]),
    .head_last        (desc_last[0]),
    .head_length      (desc_length[0]),
    .next_valid       (desc_next_valid[0]),
    .next_cut         (desc_next_cut[0]),
    .next_done        (desc_next_done[0]),
    .next_bad         (desc_next_bad[0]),
    .next_last        (desc_next_last[0]),
    .next_length      (desc_next_length[0]),
    .third_valid      (desc_third_valid),
    .third_cut        (desc_third_cut),
    .third_done       (desc_third_done),
    .third_bad        (desc_third_bad),
    .third_last       (desc_third_last),
    .third_length     (desc_third_length),
    .head_pop         (head_pop[0]),
    .head_pop_two     (head_pop_two[0]),
    .column_load      (column_load[0]),
    .column_valid     (column_valid[0]),
    .column_data      (column_data0),
    .column_lanes     (column_lanes0),
    .column_sop       (column_sop0),
    .column_eop       (column_eop0),
    .column_error     (column_error0),
    .words_room       (words_room[0]),
    .words_spare      (words_spare[0]),
    .packet_room      (packet_room[0]),
    .streaming        (streaming[0])
  );

  egress_adapter #(.PORT(1), .MAX_LANES(2), .DEPTH(4), .PTR_BITS(8)) u_adapter1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wide4            (wide4),
    .wide2            (wide2),
    .arrive           (arrive[1]),
    .arrive_open      (open && (open_port == 2'd1)),
    .arrive_bank      (arrive_bank[1]),
    .arrive_addr      (arrive_addr[1]),
    .written          (written[1]),
    .read_request     (read_request[1]),
    .read_bank        (read_bank[1]),
    .read_addr        (read_addr[1]),
    .read_grant       (read_grant[1]),
    .pair_request     (),
    .pair_addr        (),
    .pair_grant       (1'b0),
    .return_valid     (port_return[1]),
    .return_pair      (1'b0),
    .incoming         (group_data[1]),
    .even_word        ('0),
    .odd_word         ('0),
    .slot_write       (slot_write1),
    .slot_value       (slot_value1),
    .head_valid       (desc_valid[1]),
    .head_cut         (desc_cut[1]),
    .head_done        (desc_done[1]),
    .head_bad         (desc_bad[1]),
    .head_last        (desc_last[1]),
    .head_length      (desc_length[1]),
    .next_valid       (desc_next_valid[1]),
    .next_cut         (desc_next_cut[1]),
    .next_done        (desc_next_done[1]),
    .next_bad         (desc_next_bad[1]),
    .next_last        (desc_next_last[1]),
    .next_length      (desc_next_length[1]),
    .third_valid      (1'b0),
    .third_cut        (1'b0),
    .third_done       (1'b0),
    .third_bad        (1'b0),
    .third_last       (2'd0),
    .third_length     (5'd0),
    .head_pop         (head_pop[1]),
    .head_pop_two     (head_pop_two[1]),
    .column_load      (column_load[1]),
    .column_valid     (column_valid[1]),
    .column_data      (column_data1),
    .column_lanes     (column_lanes1),
    .column_sop       (column_sop1),
    .column_eop       (column_eop1),
    .column_error     (column_error1),
    .words_room       (words_room[1]),
    .words_spare      (words_spare[1]),
    .packet_room      (packet_room[1]),
    .streaming        (streaming[1])
  );

  egress_adapter #(.PORT(2), .MAX_LANES(1), .DEPTH(3), .PTR_BITS(7)) u_adapter2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wide4            (wide4),
    .wide2            (wide2),
    .arrive           (arrive[2]),
    .arrive_open      (open && (open_port == 2'd2)),
    .arrive_bank      (arrive_bank[2]),
    .arrive_addr      (arrive_addr[2]),
    .written          (written[2]),
    .read_request     (read_request[2]),
    .read_bank        (read_bank[2]),
    .read_addr        (read_addr[2]),
    .read_grant       (read_grant[2]),
    .pair_request     (),
    .pair_addr        (),
    .pair_grant       (1'b0),
    .return_valid     (port_return[2]),
    .return_pair      (1'b0),
    .incoming         (group_data[2]),
    .even_word        ('0),
    .odd_word         ('0),
    .slot_write       (slot_write2),
    .slot_value       (pool[2]),
    .head_valid       (desc_valid[2]),
    .head_cut         (desc_cut[2]),
    .head_done        (desc_done[2]),
    .head_bad         (desc_bad[2]),
    .head_last        (desc_last[2]),
    .head_length      (desc_length[2]),
    .next_valid       (desc_next_valid[2]),
    .next_cut         (desc_next_cut[2]),
    .next_done        (desc_next_done[2]),
    .next_bad         (desc_next_bad[2]),
    .next_last        (desc_next_last[2]),
    .next_length      (desc_next_length[2]),
    .third_valid      (1'b0),
    .third_cut        (1'b0),
    .third_done       (1'b0),
    .third_bad        (1'b0),
    .third_last       (2'd0),
    .third_length     (5'd0),
    .head_pop         (head_pop[2]),
    .head_pop_two     (head_pop_two[2]),
    .column_load      (column_load[2]),
    .column_valid     (column_valid[2]),
    .column_data      (column_data2),
    .column_lanes     (column_lanes2),
    .column_sop       (column_sop2),
    .column_eop       (column_eop2),
    .column_error     (column_error2),
    .words_room       (words_room[2]),
    .words_spare      (words_spare[2]),
    .packet_room      (packet_room[2]),
    .streaming        (streaming[2])
  );

  egress_adapter #(.PORT(3), .MAX_LANES(1), .DEPTH(3), .PTR_BITS(7)) u_adapter3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wide4            (wide4),
    .wide2            (wide2),
    .arrive           (arrive[3]),
    .arrive_open      (open && (open_port == 2'd3)),
    .arrive_bank      (arrive_bank[3]),
    .arrive_addr      (arrive_addr[3]),
    .written          (written[3]),
    .read_request     (read_request[3]),
    .read_bank        (read_bank[3]),
    .read_addr        (read_addr[3]),
    .read_grant       (read_grant[3]),
    .pair_request     (),
    .pair_addr        (),
    .pair_grant       (1'b0),
    .return_valid     (port_return[3]),
    .return_pair      (1'b0),
    .incoming         (group_data[3]),
    .even_word        ('0),
    .odd_word         ('0),
    .slot_write       (slot_write3),
    .slot_value       (pool[3]),
    .head_valid       (desc_valid[3]),
    .head_cut         (desc_cut[3]),
    .head_done        (desc_done[3]),
    .head_bad         (desc_bad[3]),
    .head_last        (desc_last[3]),
    .head_length      (desc_length[3]),
    .next_valid       (desc_next_valid[3]),
    .next_cut         (desc_next_cut[3]),
    .next_done        (desc_next_done[3]),
    .next_bad         (desc_next_bad[3]),
    .next_last        (desc_next_last[3]),
    .next_length      (desc_next_length[3]),
    .third_valid      (1'b0),
    .third_cut        (1'b0),
    .third_done       (1'b0),
    .third_bad        (1'b0),
    .third_last       (2'd0),
    .third_length     (5'd0),
    .head_pop         (head_pop[3]),
    .head_pop_two     (head_pop_two[3]),
    .column_load      (column_load[3]),
    .column_valid     (column_valid[3]),
    .column_data      (column_data3),
    .column_lanes     (column_lanes3),
    .column_sop       (column_sop3),
    .column_eop       (column_eop3),
    .column_error     (column_error3),
    .words_room       (words_room[3]),
    .words_spare      (words_spare[3]),
    .packet_room      (packet_room[3]),
    .streaming        (streaming[3])
  );

  // CROSSBAR READY
  // Between packets the next word can be a start for any port, so every port
  // must have room for a whole packet and for the starts still in flight.
  // Inside a packet the next start can come at the earliest two words on,
  // and a port that is not receiving can only gain room, so the other ports
  // need only a few words and a descriptor. A cut-through packet that has
  // begun on its lanes is then never held up by another port. The staging
  // queue must also take the two words that can still arrive, so that a
  // write that finds no bank holds the crossbar rather than a read. A port
  // that the width mode does not have stays empty, so its flags stay high.
  logic [3:0] port_room;
  logic       ready_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!open_next) begin
        port_room[p] = packet_room[p] && desc_room_margin[p];
      end else if (open_port_next == p[1:0]) begin
        port_room[p] = words_room[p] && desc_room_one[p];
      end else begin
        port_room[p] = words_spare[p] && desc_room_one[p];
      end
    end
  end

  assign ready_next = stage_room && (&port_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rx_ready <= 1'b0;
    end else begin
      xbar_rx_ready <= ready_next;
    end
  end

  // TRANSMIT LANES
  // A port's column is governed by the ready of its first lane alone.
  logic [3:0]  lane_load;
  logic [31:0] next_data [4];
  logic [3:0]  next_valid;
  logic [3:0]  next_sop;
  logic [3:0]  next_eop;
  logic [3:0]  next_error;

  assign column_load[0] = !lane_tx_valid[0] || lane_tx_ready[0];
  assign column_load[1] = wide2 ? (!lane_tx_valid[2] || lane_tx_ready[2]) : (!lane_tx_valid[1] || lane_tx_ready[1]);
  assign column_load[2] = !lane_tx_valid[2] || lane_tx_ready[2];
  assign column_load[3] = !lane_tx_valid[3] || lane_tx_ready[3];

  always_comb begin
    lane_load[0] = column_load[0];
    next_data[0] = column_data0[31:0];
    next_valid[0] = column_valid[0] && column_lanes0[0];
    next_sop[0] = column_valid[0] && column_sop0[0];
    next_eop[0] = column_valid[0] && column_eop0[0];
    next_error[0] = column_valid[0] && column_error0[0];

    if (wide1) begin
      lane_load[1] = column_load[1];
      next_data[1] = column_data1[31:0];
      next_valid[1] = column_valid[1] && column_lanes1[0];
      next_sop[1] = column_valid[1] && column_sop1[0];
      next_eop[1] = column_valid[1] && column_eop1[0];
      next_error[1] = column_valid[1] && column_error1[0];
    end else begin
      lane_load[1] = column_load[0];
      next_data[1] = column_data0[63:32];
      next_valid[1] = column_valid[0] && column_lanes0[1];
      next_sop[1] = column_valid[0] && column_sop0[1];
      next_eop[1] = column_valid[0] && column_eop0[1];
      next_error[1] = column_valid[0] && column_error0[1];
    end

    if (wide4) begin
      lane_load[2] = column_load[0];
      next_data[2] = column_data0[95:64];
      next_valid[2] = column_valid[0] && column_lanes0[2];
      next_sop[2] = column_valid[0] && column_sop0[2];
      next_eop[2] = column_valid[0] && column_eop0[2];
      next_error[2] = column_valid[0] && column_error0[2];
      lane_load[3] = column_load[0];
      next_data[3] = column_data0[127:96];
      next_valid[3] = column_valid[0] && column_lanes0[3];
      next_sop[3] = column_valid[0] && column_sop0[3];
      next_eop[3] = column_valid[0] && column_eop0[3];
      next_error[3] = column_valid[0] && column_error0[3];
    end else if (wide2) begin
      lane_load[2] = column_load[1];
      next_data[2] = column_data1[31:0];
      next_valid[2] = column_valid[1] && column_lanes1[0];
      next_sop[2] = column_valid[1] && column_sop1[0];
      next_eop[2] = column_valid[1] && column_eop1[0];
      next_error[2] = column_valid[1] && column_error1[0];
      lane_load[3] = column_load[1];
      next_data[3] = column_data1[63:32];
      next_valid[3] = column_valid[1] && column_lanes1[1];
      next_sop[3] = column_valid[1] && column_sop1[1];
      next_eop[3] = column_valid[1] && column_eop1[1];
      next_error[3] = column_valid[1] && column_error1[1];
    end else begin
      lane_load[2] = column_load[2];
      next_data[2] = column_data2;
      next_valid[2] = column_valid[2] && column_lanes2;
      next_sop[2] = column_valid[2] && column_sop2;
      next_eop[2] = column_valid[2] && column_eop2;
      next_error[2] = column_valid[2] && column_error2;
      lane_load[3] = column_load[3];
      next_data[3] = column_data3;
      next_valid[3] = column_valid[3] && column_lanes3;
      next_sop[3] = column_valid[3] && column_sop3;
      next_eop[3] = column_valid[3] && column_eop3;
      next_error[3] = column_valid[3] && column_error3;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_tx_valid[l] <= 1'b0;
        lane_tx_sop[l] <= 1'b0;
        lane_tx_eop[l] <= 1'b0;
        lane_tx_error[l] <= 1'b0;
      end else if (lane_load[l]) begin
        lane_tx_valid[l] <= next_valid[l];
        lane_tx_sop[l] <= next_sop[l];
        lane_tx_eop[l] <= next_eop[l];
        lane_tx_error[l] <= next_error[l];
      end
    end
  end

  // The data registers are clock gated by lane, so that the transmit ready,
  // which arrives late from the PCS, drives four gates and not 128 enables.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lane_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= next_data[l];
    end

    assign lane_tx_data[32*l +: 32] = data;
  end

  // CHECKS
  // A port's packet is open on its first lane from the taken start column
  // up to the taken end column, and the lane must stay valid in between. A
  // column can end one packet and start the next, so the open state after
  // it follows the highest lane that carries a start or an end.
  logic [3:0] first_lane;
  logic [3:0] lanes_from_first [4];
  logic [3:0] column_taken;
  logic [3:0] open_after;
  logic [3:0] tx_open;

  always_comb begin
    first_lane = wide4 ? 4'b0001 : wide2 ? 4'b0101 : 4'b1111;
    lanes_from_first[0] = wide4 ? 4'b1111 : wide2 ? 4'b0011 : 4'b0001;
    lanes_from_first[1] = 4'b0010;
    lanes_from_first[2] = wide2 ? 4'b1100 : 4'b0100;
    lanes_from_first[3] = 4'b1000;
    for (int l = 0; l < 4; l++) begin
      column_taken[l] = first_lane[l] && lane_tx_valid[l] && lane_tx_ready[l];
      open_after[l] = tx_open[l];
      for (int k = 0; k < 4; k++) begin
        if (lanes_from_first[l][k] && lane_tx_valid[k] && lane_tx_eop[k]) begin
          open_after[l] = 1'b0;
        end
        if (lanes_from_first[l][k] && lane_tx_valid[k] && lane_tx_sop[k]) begin
          open_after[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_open <= 4'b0000;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (column_taken[l]) begin
          tx_open[l] <= open_after[l];
        end
      end
    end
  end

  // The first lanes follow a new width one edge before a one-cycle reset
  // clears the open state, so the check also samples rst_n.
  for (genvar l = 0; l < 4; l++) begin : g_lane_check
    valid_inside_packet: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rst_n |-> !(tx_open[l] && first_lane[l] && !lane_tx_valid[l]));
  end

endmodule
