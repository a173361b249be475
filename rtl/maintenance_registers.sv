// Registers of the maintenance unit and the decode of partition registers.
module maintenance_registers #(
  parameter int SWITCH_PORTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] offset,
  input  logic [31:0] write_data,
  input  logic        write_enable,        // one cycle, local registers only
  input  logic [4:0]  request_port,        // switch port number of the request
  input  logic [11:0] width_map,
  input  logic        drop_increment,

  output logic [31:0] read_data,
  output logic        remote,              // the offset is served by a partition
  output logic        remote_kind,         // 0 route byte, 1 drop counter
  output logic [4:0]  remote_port,
  output logic [7:0]  remote_destination,
  output logic [15:0] time_to_live
);

  localparam logic [23:0] DEVICE_IDENTITY       = 24'h000000;
  localparam logic [23:0] ELEMENT_FEATURES      = 24'h000010;
  localparam logic [23:0] SWITCH_PORT_INFO      = 24'h000014;
  localparam logic [23:0] DESTINATION_LIMIT     = 24'h000034;
  localparam logic [23:0] COMPONENT_TAG         = 24'h00006C;
  localparam logic [23:0] ROUTE_PORT_SELECT     = 24'h010000;
  localparam logic [23:0] ROUTE_DEST_SELECT     = 24'h010004;
  localparam logic [23:0] ROUTE_ENTRY           = 24'h010008;
  localparam logic [23:0] GROUP_WIDTH           = 24'h01000C;
  localparam logic [23:0] TIME_TO_LIVE          = 24'h010010;
  localparam logic [23:0] MAINTENANCE_DROPS     = 24'h010014;
  localparam logic [15:0] PORT_DROPS_PAGE       = 16'h0101;

  logic [31:0] component_tag;
  logic [4:0]  route_port_select;
  logic [7:0]  route_dest_select;
  logic [15:0] drop_counter;
  logic [15:0] drop_counter_next;                      // saturating increment, a cycle ahead
  logic        route_entry_access;
  logic        port_drop_access;

  // PARTITION DECODE
  // A route port select beyond the last switch port leaves the route entry as a plain local offset, read as 0.
  assign route_entry_access = (offset == ROUTE_ENTRY) && (route_port_select < 5'(SWITCH_PORTS));
  assign port_drop_access   = (offset[23:8] == PORT_DROPS_PAGE) && (offset[1:0] == 2'b00)
                              && (offset[7:2] < 6'(SWITCH_PORTS));

  assign remote             = route_entry_access || port_drop_access;
  assign remote_kind        = port_drop_access;
  assign remote_port        = port_drop_access ? offset[6:2] : route_port_select;
  assign remote_destination = route_dest_select;

  // LOCAL READ
  always_comb begin
    case (offset)
      DEVICE_IDENTITY:   read_data = 32'h0000FFFF;
      ELEMENT_FEATURES:  read_data = 32'h10000000;
      SWITCH_PORT_INFO:  read_data = {16'h0000, 8'(SWITCH_PORTS), 3'b000, request_port};
      DESTINATION_LIMIT: read_data = 32'h000000FF;
      COMPONENT_TAG:     read_data = component_tag;
      ROUTE_PORT_SELECT: read_data = {27'h0, route_port_select};
      ROUTE_DEST_SELECT: read_data = {24'h0, route_dest_select};
      GROUP_WIDTH:       read_data = {20'h0, width_map};
      TIME_TO_LIVE:      read_data = {16'h0, time_to_live};
      MAINTENANCE_DROPS: read_data = {16'h0, drop_counter};
      default:           read_data = 32'h0;
    endcase
  end

  // LOCAL WRITE
  // Each register loads through its own clock gate, which reset also opens.
  logic tag_write;
  logic port_select_write;
  logic dest_select_write;
  logic live_write;
  logic tag_clk;
  logic port_select_clk;
  logic dest_select_clk;
  logic live_clk;

  assign tag_write         = write_enable && (offset == COMPONENT_TAG);
  assign port_select_write = write_enable && (offset == ROUTE_PORT_SELECT);
  assign dest_select_write = write_enable && (offset == ROUTE_DEST_SELECT);
  assign live_write        = write_enable && (offset == TIME_TO_LIVE);

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    component_tag <= rst_n ? write_data : '0;
  end

  clock_gate u_port_select_gate (
    .clk         (clk),
    .enable      (port_select_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_select_clk)
  );

  always_ff @(posedge port_select_clk) begin
    route_port_select <= rst_n ? write_data[4:0] : '0;
  end

  clock_gate u_dest_select_gate (
    .clk         (clk),
    .enable      (dest_select_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dest_select_clk)
  );

  always_ff @(posedge dest_select_clk) begin
    route_dest_select <= rst_n ? write_data[7:0] : '0;
  end

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    time_to_live <= rst_n ? write_data[15:0] : 16'h0400;
  end

  // DROP COUNTER
  // The increment is registered a cycle early. Drops and clears of the counter are
  // always several cycles apart, so the early value is never stale.
  logic [16:0] drop_counter_sum;
  logic        drop_clear;
  logic        drop_clk;

  assign drop_counter_sum = {1'b0, drop_counter} + 17'd1;
  assign drop_clear       = write_enable && (offset == MAINTENANCE_DROPS);

  always_ff @(posedge clk) begin
    drop_counter_next <= drop_counter_sum[16] ? drop_counter : drop_counter_sum[15:0];
  end

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_clear || drop_increment || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n || drop_clear) begin
      drop_counter <= '0;
    end else begin
      drop_counter <= drop_counter_next;
    end
  end

endmodule
