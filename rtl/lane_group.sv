// Lane group partition: four PCS lanes, their ingress and egress paths and the bridge feedthrough.
module lane_group #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // PCS lanes
  input  logic [127:0] lane_rx_data,
  input  logic [3:0]   lane_rx_valid,
  input  logic [3:0]   lane_rx_sop,
  input  logic [3:0]   lane_rx_eop,
  output logic [3:0]   lane_rx_ready,
  output logic [127:0] lane_tx_data,
  output logic [3:0]   lane_tx_valid,
  output logic [3:0]   lane_tx_sop,
  output logic [3:0]   lane_tx_eop,
  output logic [3:0]   lane_tx_error,
  input  logic [3:0]   lane_tx_ready,

  // host bridge feedthrough
  input  logic [135:0] bridge_outer_in,
  output logic [135:0] bridge_outer_out,
  input  logic [135:0] bridge_spine_in,
  output logic [135:0] bridge_spine_out,

  // crossbar
  output logic [127:0] xbar_tx_data,
  output logic [15:0]  xbar_tx_side,
  output logic         xbar_tx_valid,
  input  logic         xbar_tx_ready,
  input  logic [127:0] xbar_rx_data,
  input  logic [15:0]  xbar_rx_side,
  input  logic         xbar_rx_valid,
  output logic         xbar_rx_ready,

  // configuration
  input  logic [2:0]   cfg_group_id,
  input  logic [11:0]  cfg_width_map,
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic         cfg_req_kind,
  input  logic [1:0]   cfg_req_port,
  input  logic [7:0]   cfg_req_dest,
  input  logic [7:0]   cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [15:0]  cfg_rsp_data,
  input  logic         cfg_done_valid,
  input  logic [1:0]   cfg_done_port,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // read only once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESET DISTRIBUTION
  // One stage at the pin and one for each unit, so every flop leaves reset in the same cycle.
  logic       reset_pin_n;
  logic [3:0] reset_adapter_n;
  logic       reset_admission_n;
  logic       reset_staging_n;
  logic       reset_buffer_n;
  logic       reset_descriptor_n;
  logic       reset_parse_n;
  logic       reset_scheduler_n;
  logic       reset_config_n;
  logic       reset_egress_n;

  reset_pipe #(.STAGES(1)) u_reset_pin        (.clk, .rst_n_in(rst_n),       .rst_n_out(reset_pin_n));
  reset_pipe #(.STAGES(1)) u_reset_admission  (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_admission_n));
  reset_pipe #(.STAGES(1)) u_reset_staging    (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_staging_n));
  reset_pipe #(.STAGES(1)) u_reset_buffer     (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_buffer_n));
  reset_pipe #(.STAGES(1)) u_reset_descriptor (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_descriptor_n));
  reset_pipe #(.STAGES(1)) u_reset_parse      (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_parse_n));
  reset_pipe #(.STAGES(1)) u_reset_scheduler  (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_scheduler_n));
  reset_pipe #(.STAGES(1)) u_reset_config     (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_config_n));
  reset_pipe #(.STAGES(1)) u_reset_egress     (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_egress_n));

  for (genvar a = 0; a < 4; a++) begin : g_reset_adapter
    reset_pipe #(.STAGES(1)) u_reset (.clk, .rst_n_in(reset_pin_n), .rst_n_out(reset_adapter_n[a]));
  end

  // CONFIGURATION PORT
  logic [2:0]  group_id;
  logic [11:0] width_map;
  logic [1:0]  group_mode;
  logic        table_request;
  logic        table_write;
  logic [1:0]  table_port;
  logic [7:0]  table_dest;
  logic [7:0]  table_wdata;
  logic        table_done;
  logic [7:0]  table_rdata;
  logic        table_ready;
  logic        drop_valid;
  logic [1:0]  drop_port;
  logic        done_valid;
  logic [1:0]  done_port;

  config_port u_config (
    .clk,
    .rst_n (reset_config_n),
    .scan_en,
    .cfg_group_id,
    .cfg_width_map,
    .cfg_req_valid,
    .cfg_req_write,
    .cfg_req_kind,
    .cfg_req_port,
    .cfg_req_dest,
    .cfg_req_wdata,
    .cfg_rsp_valid,
    .cfg_rsp_data,
    .cfg_done_valid,
    .cfg_done_port,
    .group_id,
    .width_map,
    .group_mode,
    .table_request,
    .table_write,
    .table_port,
    .table_dest,
    .table_wdata,
    .table_done,
    .table_rdata,
    .drop_valid,
    .drop_port,
    .done_valid,
    .done_port
  );

  // ADMISSION
  logic [3:0][2:0] word_count;
  logic [3:0][2:0] word_count_next;
  logic [127:0]    lane_data;
  logic [3:0]      lane_valid;
  logic [3:0]      lane_sop;
  logic [3:0]      lane_eop;
  logic [3:0][5:0] release_words;
  logic            free_valid;
  logic [1:0]      free_port;
  logic [4:0]      free_words;
  logic            retire_valid;
  logic [1:0]      retire_port;

  ingress_admission u_admission (
    .clk,
    .rst_n (reset_admission_n),
    .group_mode,
    .table_ready,
    .word_count_next,
    .lane_rx_data,
    .lane_rx_valid,
    .lane_rx_sop,
    .lane_rx_eop,
    .lane_rx_ready,
    .lane_data,
    .lane_valid,
    .lane_sop,
    .lane_eop,
    .release_words,
    .free_valid,
    .free_port,
    .free_words,
    .retire_valid,
    .retire_port
  );

  // INGRESS ADAPTERS
  // The adapter of a port's first lane packs the port: lanes 0 to 3 in 4x,
  // lanes 0 and 2 lead in 2x, every lane in 1x.
  logic [3:0][1:0][127:0] head_data;
  logic [3:0][1:0][4:0]   head_meta;
  logic [3:0][1:0]        take;
  logic [3:0][1:0]        start_count;
  logic [3:0][1:0][8:0]   start_header;
  logic [3:0]             enable_first;
  logic                   enable_second;
  logic [1:0]             enable_third;
  logic                   enable_fourth;

  always_comb begin
    case (group_mode)
      2'd0: begin
        enable_first  = 4'b1111;
        enable_second = 1'b0;
        enable_third  = 2'b00;
        enable_fourth = 1'b0;
      end
      2'd1: begin
        enable_first  = 4'b0011;
        enable_second = 1'b0;
        enable_third  = 2'b11;
        enable_fourth = 1'b0;
      end
      default: begin
        enable_first  = 4'b0001;
        enable_second = 1'b1;
        enable_third  = 2'b01;
        enable_fourth = 1'b1;
      end
    endcase
  end

  ingress_adapter #(.LANES(4), .SLOTS(6)) u_adapter_0 (
    .clk,
    .scan_en,
    .rst_n           (reset_adapter_n[0]),
    .lane_enable     (enable_first),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_sop        (lane_sop),
    .lane_eop        (lane_eop),
    .take            (take[0]),
    .word_count      (word_count[0]),
    .word_count_next (word_count_next[0]),
    .head_data       (head_data[0]),
    .head_meta       (head_meta[0]),
    .start_count     (start_count[0]),
    .start_header    (start_header[0])
  );

  ingress_adapter #(.LANES(1), .SLOTS(5)) u_adapter_1 (
    .clk,
    .scan_en,
    .rst_n           (reset_adapter_n[1]),
    .lane_enable     (enable_second),
    .lane_data       (lane_data[63:32]),
    .lane_valid      (lane_valid[1]),
    .lane_sop        (lane_sop[1]),
    .lane_eop        (lane_eop[1]),
    .take            (take[1]),
    .word_count      (word_count[1]),
    .word_count_next (word_count_next[1]),
    .head_data       (head_data[1]),
    .head_meta       (head_meta[1]),
    .start_count     (start_count[1]),
    .start_header    (start_header[1])
  );

  ingress_adapter #(.LANES(2), .SLOTS(6)) u_adapter_2 (
    .clk,
    .scan_en,
    .rst_n           (reset_adapter_n[2]),
    .lane_enable     (enable_third),
    .lane_data       (lane_data[127:64]),
    .lane_valid      (lane_valid[3:2]),
    .lane_sop        (lane_sop[3:2]),
    .lane_eop        (lane_eop[3:2]),
    .take            (take[2]),
    .word_count      (word_count[2]),
    .word_count_next (word_count_next[2]),
    .head_data       (head_data[2]),
    .head_meta       (head_meta[2]),
    .start_count     (start_count[2]),
    .start_header    (start_header[2])
  );

  ingress_adapter #(.LANES(1), .SLOTS(5)) u_adapter_3 (
    .clk,
    .scan_en,
    .rst_n           (reset_adapter_n[3]),
    .lane_enable     (enable_fourth),
    .lane_data       (lane_data[127:96]),
    .lane_valid      (lane_valid[3]),
    .lane_sop        (lane_sop[3]),
    .lane_eop        (lane_eop[3]),
    .take            (take[3]),
    .word_count      (word_count[3]),
    .word_count_next (word_count_next[3]),
    .head_data       (head_data[3]),
    .head_meta       (head_meta[3]),
    .start_count     (start_count[3]),
    .start_header    (start_header[3])
  );

  // WRITE STAGING
  logic             read_valid;
  logic [1:0]       read_bank;
  logic [7:0]       read_row;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_row;
  logic [3:0][127:0] bank_data;
  logic [1:0]       frame_valid;
  logic [1:0][1:0]  frame_port;
  logic [1:0]       frame_start;
  logic [1:0]       frame_end;
  logic [1:0][4:0]  frame_words;
  logic [1:0][1:0]  frame_count;
  logic [1:0]       frame_bad;
  logic [3:0][10:0] written_pointer;
  logic [1:0]       query_port;
  logic [9:0]       query_index;
  logic             query_hit;

  write_staging #(.STAGE_DEPTH(STAGE_DEPTH)) u_staging (
    .clk,
    .scan_en,
    .rst_n (reset_staging_n),
    .group_mode,
    .word_count,
    .head_data,
    .head_meta,
    .take,
    .read_valid,
    .read_bank,
    .bank_write,
    .bank_row,
    .bank_data,
    .frame_valid,
    .frame_port,
    .frame_start,
    .frame_end,
    .frame_words,
    .frame_count,
    .frame_bad,
    .release_words,
    .written_pointer,
    .query_port,
    .query_index,
    .query_hit
  );

  // INGRESS BANKS
  logic [127:0] read_data;

  ingress_buffer u_buffer (
    .clk,
    .rst_n (reset_buffer_n),
    .scan_en,
    .bank_write,
    .bank_row,
    .bank_data,
    .read_valid,
    .read_bank,
    .read_row,
    .read_data
  );

  // DESCRIPTORS AND HEADER PARSE
  logic [1:0]      lookup_port;
  logic            lookup_pending;
  logic [7:0]      lookup_dest;
  logic            lookup_maintenance;
  logic            lookup_take;
  logic            result_valid;
  logic [7:0]      result_route;
  logic            result_cut;
  logic            result_drop;
  logic [3:0]      head_valid;
  logic [3:0][4:0] head_index;
  logic [3:0]      head_ready;
  logic [3:0]      head_dropping;
  logic [3:0]      head_maintenance;
  logic            pick_valid;
  logic [1:0]      pick_port;
  logic [4:0]      current_index;
  logic [5:0]      current_route;
  logic            current_complete;
  logic [4:0]      current_words;
  logic [1:0]      current_count;
  logic            current_bad;

  descriptor_queue u_descriptors (
    .clk,
    .rst_n (reset_descriptor_n),
    .scan_en,
    .group_mode,
    .start_count,
    .start_header,
    .lookup_port,
    .lookup_pending,
    .lookup_dest,
    .lookup_maintenance,
    .lookup_take,
    .result_valid,
    .result_route,
    .result_cut,
    .result_drop,
    .frame_valid,
    .frame_port,
    .frame_start,
    .frame_end,
    .frame_words,
    .frame_count,
    .frame_bad,
    .head_valid,
    .head_index,
    .head_ready,
    .head_dropping,
    .head_maintenance,
    .pick_valid,
    .pick_port,
    .current_index,
    .current_route,
    .current_complete,
    .current_words,
    .current_count,
    .current_bad
  );

  header_parse u_parse (
    .clk,
    .rst_n (reset_parse_n),
    .scan_en,
    .group_mode,
    .width_map,
    .lookup_port,
    .lookup_pending,
    .lookup_dest,
    .lookup_maintenance,
    .lookup_take,
    .result_valid,
    .result_route,
    .result_cut,
    .result_drop,
    .table_request,
    .table_write,
    .table_port,
    .table_dest,
    .table_wdata,
    .table_done,
    .table_rdata,
    .table_ready
  );

  // TRANSMIT SCHEDULER
  transmit_scheduler u_scheduler (
    .clk,
    .scan_en,
    .rst_n (reset_scheduler_n),
    .group_mode,
    .group_id,
    .head_valid,
    .head_index,
    .head_ready,
    .head_dropping,
    .head_maintenance,
    .pick_valid,
    .pick_port,
    .current_index,
    .current_route,
    .current_complete,
    .current_words,
    .current_count,
    .current_bad,
    .written_pointer,
    .query_port,
    .query_index,
    .query_hit,
    .read_valid,
    .read_bank,
    .read_row,
    .read_data,
    .done_valid,
    .done_port,
    .free_valid,
    .free_port,
    .free_words,
    .retire_valid,
    .retire_port,
    .drop_valid,
    .drop_port,
    .xbar_tx_data,
    .xbar_tx_side,
    .xbar_tx_valid,
    .xbar_tx_ready
  );

  // EGRESS
  // The egress decode reads the registered map, as the group's mode does.
  // cfg_width_map changes three edges before the reset acts, and decoded from
  // it the last column before the reset would follow the new width.
  egress_path u_egress (
    .clk,
    .rst_n     (reset_egress_n),
    .scan_en,
    .group_id  (cfg_group_id),
    .width_map,
    .xbar_rx_data,
    .xbar_rx_side,
    .xbar_rx_valid,
    .xbar_rx_ready,
    .lane_tx_data,
    .lane_tx_valid,
    .lane_tx_sop,
    .lane_tx_eop,
    .lane_tx_error,
    .lane_tx_ready
  );

  // BRIDGE FEEDTHROUGH
  bridge_stage u_bridge_south (
    .clk,
    .data_in  (bridge_outer_in),
    .data_out (bridge_spine_out)
  );

  bridge_stage u_bridge_north (
    .clk,
    .data_in  (bridge_spine_in),
    .data_out (bridge_outer_out)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
