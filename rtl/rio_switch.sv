// Switch core top: six lane groups around the crossbar, its bus stations and the maintenance unit.
module rio_switch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [767:0] lane_rx_data,
  input  logic [23:0]  lane_rx_valid,
  input  logic [23:0]  lane_rx_sop,
  input  logic [23:0]  lane_rx_eop,
  output logic [23:0]  lane_rx_ready,

  output logic [767:0] lane_tx_data,
  output logic [23:0]  lane_tx_valid,
  output logic [23:0]  lane_tx_sop,
  output logic [23:0]  lane_tx_eop,
  output logic [23:0]  lane_tx_error,
  input  logic [23:0]  lane_tx_ready,

  input  logic [11:0]  lane_mode,

  input  logic [135:0] bridge_host_rx,
  output logic [135:0] bridge_serdes_tx,
  input  logic [135:0] bridge_serdes_rx,
  output logic [135:0] bridge_host_tx,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,                   // chains 0 to 7 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out
);

  localparam int GROUPS = 6;
  localparam int PORTS  = GROUPS + 1;             // the maintenance unit is the last crossbar port
  localparam int WIDTH  = 144;                    // sideband [143:128], data [127:0]
  localparam int COPIES = 6;                      // slices of 24 bits, each with its own select and ready

  // RESET DISTRIBUTION
  // Every flop of both levels sees rst_n after four stages: two here and two inside each
  // partition, or four here for the flops of this level. Stages three and four are copied
  // for each unit to keep the fan-out of each reset net small.
  logic                    reset_pin_n;
  logic                    reset_core_n;
  logic [GROUPS-1:0]       group_rst_n;
  logic                    station_rst_n;
  logic                    crossbar_rst_n;
  logic                    maintenance_rst_n;

  reset_pipe #(.STAGES(1)) u_reset_pin         (.clk(clk), .rst_n_in(rst_n),        .rst_n_out(reset_pin_n));
  reset_pipe #(.STAGES(1)) u_reset_core        (.clk(clk), .rst_n_in(reset_pin_n),  .rst_n_out(reset_core_n));
  reset_pipe #(.STAGES(2)) u_reset_station     (.clk(clk), .rst_n_in(reset_core_n), .rst_n_out(station_rst_n));
  reset_pipe #(.STAGES(2)) u_reset_crossbar    (.clk(clk), .rst_n_in(reset_core_n), .rst_n_out(crossbar_rst_n));
  reset_pipe #(.STAGES(2)) u_reset_maintenance (.clk(clk), .rst_n_in(reset_core_n), .rst_n_out(maintenance_rst_n));

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reset
    reset_pipe #(.STAGES(1)) u_reset (.clk(clk), .rst_n_in(reset_pin_n), .rst_n_out(group_rst_n[g]));
  end

  // WIDTH CAPTURE
  // The map is taken at the pin, at every edge that samples rst_n low. The
  // stage in front of each partition copies it as the partition's rst_n falls,
  // and the partition's units decode it at the edge before their reset acts, so
  // they keep the old widths up to that edge and a reset of one cycle loads the
  // reset values of the new ones.
  logic [11:0] width_map;

  width_capture u_width_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .lane_mode (lane_mode),
    .width_map (width_map)
  );

  // PARTITION SIGNALS
  logic [GROUPS-1:0][127:0] group_tx_data;
  logic [GROUPS-1:0][15:0]  group_tx_side;
  logic [GROUPS-1:0]        group_tx_valid;
  logic [GROUPS-1:0]        group_tx_ready;
  logic [GROUPS-1:0][127:0] group_rx_data;
  logic [GROUPS-1:0][15:0]  group_rx_side;
  logic [GROUPS-1:0]        group_rx_valid;
  logic [GROUPS-1:0]        group_rx_ready;

  logic [GROUPS-1:0]        unit_req_valid;
  logic [GROUPS-1:0]        unit_req_write;
  logic [GROUPS-1:0]        unit_req_kind;
  logic [GROUPS-1:0][1:0]   unit_req_port;
  logic [GROUPS-1:0][7:0]   unit_req_dest;
  logic [GROUPS-1:0][7:0]   unit_req_wdata;
  logic [GROUPS-1:0]        unit_rsp_valid;
  logic [GROUPS-1:0][15:0]  unit_rsp_data;
  logic [GROUPS-1:0]        unit_done_valid;
  logic [GROUPS-1:0][1:0]   unit_done_port;

  logic [GROUPS-1:0]        cfg_req_valid;
  logic [GROUPS-1:0]        cfg_req_write;
  logic [GROUPS-1:0]        cfg_req_kind;
  logic [GROUPS-1:0][1:0]   cfg_req_port;
  logic [GROUPS-1:0][7:0]   cfg_req_dest;
  logic [GROUPS-1:0][7:0]   cfg_req_wdata;
  logic [GROUPS-1:0]        cfg_rsp_valid;
  logic [GROUPS-1:0][15:0]  cfg_rsp_data;
  logic [GROUPS-1:0]        cfg_done_valid;
  logic [GROUPS-1:0][1:0]   cfg_done_port;

  logic [135:0] bridge_south_spine;               // u_lg4 to u_lg1, towards the SerDes quad
  logic [135:0] bridge_north_spine;               // u_lg1 to u_lg4, towards the host

  // CROSSBAR AND STATIONS
  logic [PORTS-1:0]            xbar_in_valid;
  logic [PORTS-1:0][WIDTH-1:0] xbar_in_word;
  logic [PORTS-1:0][COPIES-1:0] xbar_in_ready;
  logic [PORTS-1:0]            xbar_out_valid;
  logic [PORTS-1:0][WIDTH-1:0] xbar_out_word;
  logic [PORTS-1:0]            xbar_out_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_station
    logic [WIDTH-1:0] rx_word;

    bus_station #(
      .WIDTH  (WIDTH),
      .COPIES (COPIES)
    ) u_station_in (
      .clk       (clk),
      .rst_n     (station_rst_n),
      .scan_en   (scan_en),
      .in_valid  (group_tx_valid[g]),
      .in_word   ({group_tx_side[g], group_tx_data[g]}),
      .in_ready  (group_tx_ready[g]),
      .out_valid (xbar_in_valid[g]),
      .out_word  (xbar_in_word[g]),
      .out_ready (xbar_in_ready[g])
    );

    bus_station #(
      .WIDTH  (WIDTH),
      .COPIES (COPIES)
    ) u_station_out (
      .clk       (clk),
      .rst_n     (station_rst_n),
      .scan_en   (scan_en),
      .in_valid  (xbar_out_valid[g]),
      .in_word   (xbar_out_word[g]),
      .in_ready  (xbar_out_ready[g]),
      .out_valid (group_rx_valid[g]),
      .out_word  (rx_word),
      .out_ready ({COPIES{group_rx_ready[g]}})
    );

    assign group_rx_side[g] = rx_word[143:128];
    assign group_rx_data[g] = rx_word[127:0];
  end

  crossbar #(
    .PORTS       (PORTS),
    .WIDTH       (WIDTH),
    .COPIES      (COPIES),
    .DETOUR_PORT (GROUPS)
  ) u_crossbar (
    .clk       (clk),
    .rst_n     (crossbar_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_in_valid),
    .in_word   (xbar_in_word),
    .in_ready  (xbar_in_ready),
    .out_valid (xbar_out_valid),
    .out_word  (xbar_out_word),
    .out_ready (xbar_out_ready)
  );

  // MAINTENANCE UNIT
  maintenance_unit #(
    .GROUPS   (GROUPS),
    .WIDTH    (WIDTH),
    .OWN_PORT (GROUPS),
    .COPIES   (COPIES)
  ) u_maintenance (
    .clk            (clk),
    .rst_n          (maintenance_rst_n),
    .scan_en        (scan_en),
    .width_map      (width_map),
    .in_valid       (xbar_out_valid[GROUPS]),
    .in_word        (xbar_out_word[GROUPS]),
    .in_ready       (xbar_out_ready[GROUPS]),
    .out_valid      (xbar_in_valid[GROUPS]),
    .out_word       (xbar_in_word[GROUPS]),
    .out_ready      (xbar_in_ready[GROUPS]),
    .cfg_req_valid  (unit_req_valid),
    .cfg_req_write  (unit_req_write),
    .cfg_req_kind   (unit_req_kind),
    .cfg_req_port   (unit_req_port),
    .cfg_req_dest   (unit_req_dest),
    .cfg_req_wdata  (unit_req_wdata),
    .cfg_rsp_valid  (unit_rsp_valid),
    .cfg_rsp_data   (unit_rsp_data),
    .cfg_done_valid (unit_done_valid),
    .cfg_done_port  (unit_done_port)
  );

  // CONFIGURATION STAGES
  // One register stage for each partition's cfg_ port, placed in front of the partition
  // beside its output station. The hop to the maintenance unit, which registers both ends
  // of it, then carries no logic. A request, answer or done arrives a cycle later on each
  // side, which the unit's handshake waits for.
  logic [11:0] partition_width_map [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_config_stage
    logic        req_valid;
    logic        req_write;
    logic        req_kind;
    logic [1:0]  req_port;
    logic [7:0]  req_dest;
    logic [7:0]  req_wdata;
    logic        rsp_valid;
    logic [15:0] rsp_data;
    logic        done_valid;
    logic [1:0]  done_port;
    logic [11:0] width_copy;             // static after reset

    always_ff @(posedge clk) begin
      if (!station_rst_n) begin
        req_valid  <= 1'b0;
        rsp_valid  <= 1'b0;
        done_valid <= 1'b0;
      end else begin
        req_valid  <= unit_req_valid[g];
        rsp_valid  <= cfg_rsp_valid[g];
        done_valid <= unit_done_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      req_write <= unit_req_write[g];
      req_kind  <= unit_req_kind[g];
      req_port  <= unit_req_port[g];
      req_dest  <= unit_req_dest[g];
      req_wdata <= unit_req_wdata[g];
      rsp_data  <= cfg_rsp_data[g];
      done_port <= unit_done_port[g];
      width_copy <= width_map;
    end

    assign partition_width_map[g] = width_copy;

    assign cfg_req_valid[g]  = req_valid;
    assign cfg_req_write[g]  = req_write;
    assign cfg_req_kind[g]   = req_kind;
    assign cfg_req_port[g]   = req_port;
    assign cfg_req_dest[g]   = req_dest;
    assign cfg_req_wdata[g]  = req_wdata;
    assign unit_rsp_valid[g] = rsp_valid;
    assign unit_rsp_data[g]  = rsp_data;
    assign cfg_done_valid[g] = done_valid;
    assign cfg_done_port[g]  = done_port;
  end

  // SCAN
  // The chains of this level are stitched after placement.
  assign scan_out[7:0] = '0;

  // LANE GROUPS
  // Only u_lg4 and u_lg1 carry the bridge bus; the other groups have their bridge inputs tied off.
  /* verilator lint_off PINCONNECTEMPTY */

  lane_group u_lg0 (
    .clk              (clk),
    .rst_n            (group_rst_n[0]),
    .lane_rx_data     (lane_rx_data[127:0]),
    .lane_rx_valid    (lane_rx_valid[3:0]),
    .lane_rx_sop      (lane_rx_sop[3:0]),
    .lane_rx_eop      (lane_rx_eop[3:0]),
    .lane_rx_ready    (lane_rx_ready[3:0]),
    .lane_tx_data     (lane_tx_data[127:0]),
    .lane_tx_valid    (lane_tx_valid[3:0]),
    .lane_tx_sop      (lane_tx_sop[3:0]),
    .lane_tx_eop      (lane_tx_eop[3:0]),
    .lane_tx_error    (lane_tx_error[3:0]),
    .lane_tx_ready    (lane_tx_ready[3:0]),
    .bridge_outer_in  ('0),
    .bridge_outer_out (),
    .bridge_spine_in  ('0),
    .bridge_spine_out (),
    .xbar_tx_data     (group_tx_data[0]),
    .xbar_tx_side     (group_tx_side[0]),
    .xbar_tx_valid    (group_tx_valid[0]),
    .xbar_tx_ready    (group_tx_ready[0]),
    .xbar_rx_data     (group_rx_data[0]),
    .xbar_rx_side     (group_rx_side[0]),
    .xbar_rx_valid    (group_rx_valid[0]),
    .xbar_rx_ready    (group_rx_ready[0]),
    .cfg_group_id     (3'd0),
    .cfg_width_map    (partition_width_map[0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_write    (cfg_req_write[0]),
    .cfg_req_kind     (cfg_req_kind[0]),
    .cfg_req_port     (cfg_req_port[0]),
    .cfg_req_dest     (cfg_req_dest[0]),
    .cfg_req_wdata    (cfg_req_wdata[0]),
    .cfg_rsp_valid    (cfg_rsp_valid[0]),
    .cfg_rsp_data     (cfg_rsp_data[0]),
    .cfg_done_valid   (cfg_done_valid[0]),
    .cfg_done_port    (cfg_done_port[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  lane_group u_lg1 (
    .clk              (clk),
    .rst_n            (group_rst_n[1]),
    .lane_rx_data     (lane_rx_data[255:128]),
    .lane_rx_valid    (lane_rx_valid[7:4]),
    .lane_rx_sop      (lane_rx_sop[7:4]),
    .lane_rx_eop      (lane_rx_eop[7:4]),
    .lane_rx_ready    (lane_rx_ready[7:4]),
    .lane_tx_data     (lane_tx_data[255:128]),
    .lane_tx_valid    (lane_tx_valid[7:4]),
    .lane_tx_sop      (lane_tx_sop[7:4]),
    .lane_tx_eop      (lane_tx_eop[7:4]),
    .lane_tx_error    (lane_tx_error[7:4]),
    .lane_tx_ready    (lane_tx_ready[7:4]),
    .bridge_outer_in  (bridge_serdes_rx),
    .bridge_outer_out (bridge_serdes_tx),
    .bridge_spine_in  (bridge_south_spine),
    .bridge_spine_out (bridge_north_spine),
    .xbar_tx_data     (group_tx_data[1]),
    .xbar_tx_side     (group_tx_side[1]),
    .xbar_tx_valid    (group_tx_valid[1]),
    .xbar_tx_ready    (group_tx_ready[1]),
    .xbar_rx_data     (group_rx_data[1]),
    .xbar_rx_side     (group_rx_side[1]),
    .xbar_rx_valid    (group_rx_valid[1]),
    .xbar_rx_ready    (group_rx_ready[1]),
    .cfg_group_id     (3'd1),
    .cfg_width_map    (partition_width_map[1]),
    .cfg_req_valid    (cfg_req_valid[1]),
    .cfg_req_write    (cfg_req_write[1]),
    .cfg_req_kind     (cfg_req_kind[1]),
    .cfg_req_port     (cfg_req_port[1]),
    .cfg_req_dest     (cfg_req_dest[1]),
    .cfg_req_wdata    (cfg_req_wdata[1]),
    .cfg_rsp_valid    (cfg_rsp_valid[1]),
    .cfg_rsp_data     (cfg_rsp_data[1]),
    .cfg_done_valid   (cfg_done_valid[1]),
    .cfg_done_port    (cfg_done_port[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  lane_group u_lg2 (
    .clk              (clk),
    .rst_n            (group_rst_n[2]),
    .lane_rx_data     (lane_rx_data[383:256]),
    .lane_rx_valid    (lane_rx_valid[11:8]),
    .lane_rx_sop      (lane_rx_sop[11:8]),
    .lane_rx_eop      (lane_rx_eop[11:8]),
    .lane_rx_ready    (lane_rx_ready[11:8]),
    .lane_tx_data     (lane_tx_data[383:256]),
    .lane_tx_valid    (lane_tx_valid[11:8]),
    .lane_tx_sop      (lane_tx_sop[11:8]),
    .lane_tx_eop      (lane_tx_eop[11:8]),
    .lane_tx_error    (lane_tx_error[11:8]),
    .lane_tx_ready    (lane_tx_ready[11:8]),
    .bridge_outer_in  ('0),
    .bridge_outer_out (),
    .bridge_spine_in  ('0),
    .bridge_spine_out (),
    .xbar_tx_data     (group_tx_data[2]),
    .xbar_tx_side     (group_tx_side[2]),
    .xbar_tx_valid    (group_tx_valid[2]),
    .xbar_tx_ready    (group_tx_ready[2]),
    .xbar_rx_data     (group_rx_data[2]),
    .xbar_rx_side     (group_rx_side[2]),
    .xbar_rx_valid    (group_rx_valid[2]),
    .xbar_rx_ready    (group_rx_ready[2]),
    .cfg_group_id     (3'd2),
    .cfg_width_map    (partition_width_map[2]),
    .cfg_req_valid    (cfg_req_valid[2]),
    .cfg_req_write    (cfg_req_write[2]),
    .cfg_req_kind     (cfg_req_kind[2]),
    .cfg_req_port     (cfg_req_port[2]),
    .cfg_req_dest     (cfg_req_dest[2]),
    .cfg_req_wdata    (cfg_req_wdata[2]),
    .cfg_rsp_valid    (cfg_rsp_valid[2]),
    .cfg_rsp_data     (cfg_rsp_data[2]),
    .cfg_done_valid   (cfg_done_valid[2]),
    .cfg_done_port    (cfg_done_port[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  lane_group u_lg3 (
    .clk              (clk),
    .rst_n            (group_rst_n[3]),
    .lane_rx_data     (lane_rx_data[511:384]),
    .lane_rx_valid    (lane_rx_valid[15:12]),
    .lane_rx_sop      (lane_rx_sop[15:12]),
    .lane_rx_eop      (lane_rx_eop[15:12]),
    .lane_rx_ready    (lane_rx_ready[15:12]),
    .lane_tx_data     (lane_tx_data[511:384]),
    .lane_tx_valid    (lane_tx_valid[15:12]),
    .lane_tx_sop      (lane_tx_sop[15:12]),
    .lane_tx_eop      (lane_tx_eop[15:12]),
    .lane_tx_error    (lane_tx_error[15:12]),
    .lane_tx_ready    (lane_tx_ready[15:12]),
    .bridge_outer_in  ('0),
    .bridge_outer_out (),
    .bridge_spine_in  ('0),
    .bridge_spine_out (),
    .xbar_tx_data     (group_tx_data[3]),
    .xbar_tx_side     (group_tx_side[3]),
    .xbar_tx_valid    (group_tx_valid[3]),
    .xbar_tx_ready    (group_tx_ready[3]),
    .xbar_rx_data     (group_rx_data[3]),
    .xbar_rx_side     (group_rx_side[3]),
    .xbar_rx_valid    (group_rx_valid[3]),
    .xbar_rx_ready    (group_rx_ready[3]),
    .cfg_group_id     (3'd3),
    .cfg_width_map    (partition_width_map[3]),
    .cfg_req_valid    (cfg_req_valid[3]),
    .cfg_req_write    (cfg_req_write[3]),
    .cfg_req_kind     (cfg_req_kind[3]),
    .cfg_req_port     (cfg_req_port[3]),
    .cfg_req_dest     (cfg_req_dest[3]),
    .cfg_req_wdata    (cfg_req_wdata[3]),
    .cfg_rsp_valid    (cfg_rsp_valid[3]),
    .cfg_rsp_data     (cfg_rsp_data[3]),
    .cfg_done_valid   (cfg_done_valid[3]),
    .cfg_done_port    (cfg_done_port[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  lane_group u_lg4 (
    .clk              (clk),
    .rst_n            (group_rst_n[4]),
    .lane_rx_data     (lane_rx_data[639:512]),
    .lane_rx_valid    (lane_rx_valid[19:16]),
    .lane_rx_sop      (lane_rx_sop[19:16]),
    .lane_rx_eop      (lane_rx_eop[19:16]),
    .lane_rx_ready    (lane_rx_ready[19:16]),
    .lane_tx_data     (lane_tx_data[639:512]),
    .lane_tx_valid    (lane_tx_valid[19:16]),
    .lane_tx_sop      (lane_tx_sop[19:16]),
    .lane_tx_eop      (lane_tx_eop[19:16]),
    .lane_tx_error    (lane_tx_error[19:16]),
    .lane_tx_ready    (lane_tx_ready[19:16]),
    .bridge_outer_in  (bridge_host_rx),
    .bridge_outer_out (bridge_host_tx),
    .bridge_spine_in  (bridge_north_spine),
    .bridge_spine_out (bridge_south_spine),
    .xbar_tx_data     (group_tx_data[4]),
    .xbar_tx_side     (group_tx_side[4]),
    .xbar_tx_valid    (group_tx_valid[4]),
    .xbar_tx_ready    (group_tx_ready[4]),
    .xbar_rx_data     (group_rx_data[4]),
    .xbar_rx_side     (group_rx_side[4]),
    .xbar_rx_valid    (group_rx_valid[4]),
    .xbar_rx_ready    (group_rx_ready[4]),
    .cfg_group_id     (3'd4),
    .cfg_width_map    (partition_width_map[4]),
    .cfg_req_valid    (cfg_req_valid[4]),
    .cfg_req_write    (cfg_req_write[4]),
    .cfg_req_kind     (cfg_req_kind[4]),
    .cfg_req_port     (cfg_req_port[4]),
    .cfg_req_dest     (cfg_req_dest[4]),
    .cfg_req_wdata    (cfg_req_wdata[4]),
    .cfg_rsp_valid    (cfg_rsp_valid[4]),
    .cfg_rsp_data     (cfg_rsp_data[4]),
    .cfg_done_valid   (cfg_done_valid[4]),
    .cfg_done_port    (cfg_done_port[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  lane_group u_lg5 (
    .clk              (clk),
    .rst_n            (group_rst_n[5]),
    .lane_rx_data     (lane_rx_data[767:640]),
    .lane_rx_valid    (lane_rx_valid[23:20]),
    .lane_rx_sop      (lane_rx_sop[23:20]),
    .lane_rx_eop      (lane_rx_eop[23:20]),
    .lane_rx_ready    (lane_rx_ready[23:20]),
    .lane_tx_data     (lane_tx_data[767:640]),
    .lane_tx_valid    (lane_tx_valid[23:20]),
    .lane_tx_sop      (lane_tx_sop[23:20]),
    .lane_tx_eop      (lane_tx_eop[23:20]),
    .lane_tx_error    (lane_tx_error[23:20]),
    .lane_tx_ready    (lane_tx_ready[23:20]),
    .bridge_outer_in  ('0),
    .bridge_outer_out (),
    .bridge_spine_in  ('0),
    .bridge_spine_out (),
    .xbar_tx_data     (group_tx_data[5]),
    .xbar_tx_side     (group_tx_side[5]),
    .xbar_tx_valid    (group_tx_valid[5]),
    .xbar_tx_ready    (group_tx_ready[5]),
    .xbar_rx_data     (group_rx_data[5]),
    .xbar_rx_side     (group_rx_side[5]),
    .xbar_rx_valid    (group_rx_valid[5]),
    .xbar_rx_ready    (group_rx_ready[5]),
    .cfg_group_id     (3'd5),
    .cfg_width_map    (partition_width_map[5]),
    .cfg_req_valid    (cfg_req_valid[5]),
    .cfg_req_write    (cfg_req_write[5]),
    .cfg_req_kind     (cfg_req_kind[5]),
    .cfg_req_port     (cfg_req_port[5]),
    .cfg_req_dest     (cfg_req_dest[5]),
    .cfg_req_wdata    (cfg_req_wdata[5]),
    .cfg_rsp_valid    (cfg_rsp_valid[5]),
    .cfg_rsp_data     (cfg_rsp_data[5]),
    .cfg_done_valid   (cfg_done_valid[5]),
    .cfg_done_port    (cfg_done_port[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
