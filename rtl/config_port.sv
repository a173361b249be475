// Configuration requests of the maintenance unit, drop counters and done signals.
module config_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pins
  input  logic [2:0]  cfg_group_id,
  input  logic [11:0] cfg_width_map,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic        cfg_req_kind,
  input  logic [1:0]  cfg_req_port,
  input  logic [7:0]  cfg_req_dest,
  input  logic [7:0]  cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [15:0] cfg_rsp_data,
  input  logic        cfg_done_valid,
  input  logic [1:0]  cfg_done_port,

  // group settings, loaded during reset and static after it
  output logic [2:0]  group_id,
  output logic [11:0] width_map,
  output logic [1:0]  group_mode,     // 0 4x, 1 2x, 2 1x

  // route table
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_port,
  output logic [7:0]  table_dest,
  output logic [7:0]  table_wdata,
  input  logic        table_done,
  input  logic [7:0]  table_rdata,

  // drops and done
  input  logic        drop_valid,
  input  logic [1:0]  drop_port,
  output logic        done_valid,
  output logic [1:0]  done_port
);

  // PIN REGISTERS
  logic       request_valid;
  logic       request_write;
  logic       request_kind;
  logic [1:0] request_port;
  logic [7:0] request_dest;
  logic [7:0] request_wdata;
  logic [1:0] own_code;

  always_ff @(posedge clk) begin
    group_id      <= cfg_group_id;
    width_map     <= cfg_width_map;
    request_write <= cfg_req_write;
    request_kind  <= cfg_req_kind;
    request_port  <= cfg_req_port;
    request_dest  <= cfg_req_dest;
    request_wdata <= cfg_req_wdata;
    done_port     <= cfg_done_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      done_valid    <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
      done_valid    <= cfg_done_valid;
    end
  end

  // The mode is registered once more to keep its decode off every unit's paths. It
  // changes at the edge before the units' reset acts, as the egress path's decode does.
  always_comb begin
    case (group_id)
      3'd0:    own_code = width_map[1:0];
      3'd1:    own_code = width_map[3:2];
      3'd2:    own_code = width_map[5:4];
      3'd3:    own_code = width_map[7:6];
      3'd4:    own_code = width_map[9:8];
      default: own_code = width_map[11:10];
    endcase
  end

  always_ff @(posedge clk) begin
    group_mode <= (own_code == 2'd3) ? 2'd2 : own_code;
  end

  // ROUTE BYTE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else if (request_valid && !request_kind) begin
      table_request <= 1'b1;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  logic table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (request_valid && !request_kind),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write <= request_write;
    table_port  <= request_port;
    table_dest  <= request_dest;
    table_wdata <= request_wdata;
  end

  // DROP COUNTERS
  // A clear and a drop in the same cycle leave the count at one.
  logic [3:0][15:0] drop_count;
  logic             clear;

  assign clear = request_valid && request_kind && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (clear && request_port == 2'(p)) begin
          drop_count[p] <= (drop_valid && drop_port == 2'(p)) ? 16'd1 : 16'd0;
        end else if (drop_valid && drop_port == 2'(p) && drop_count[p] != 16'hffff) begin
          drop_count[p] <= drop_count[p] + 16'd1;
        end
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data  <= '0;
    end else begin
      cfg_rsp_valid <= table_done || (request_valid && request_kind);
      if (table_done) begin
        cfg_rsp_data <= table_write ? 16'd0 : {8'd0, table_rdata};
      end else if (request_valid && request_kind) begin
        cfg_rsp_data <= request_write ? 16'd0 : drop_count[request_port];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(request_valid && table_request));

endmodule
