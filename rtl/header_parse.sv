// Route table, lookup slots and the route and cut-through decision.
module header_parse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  group_mode,
  input  logic [11:0] width_map,

  // lookup of the slot's port
  output logic [1:0]  lookup_port,
  input  logic        lookup_pending,
  input  logic [7:0]  lookup_dest,
  input  logic        lookup_maintenance,
  output logic        lookup_take,

  // decision, in the table's read cycle
  output logic        result_valid,
  output logic [7:0]  result_route,
  output logic        result_cut,
  output logic        result_drop,

  // route byte access, held until done
  input  logic        table_request,
  input  logic        table_write,
  input  logic [1:0]  table_port,
  input  logic [7:0]  table_dest,
  input  logic [7:0]  table_wdata,
  output logic        table_done,
  output logic [7:0]  table_rdata,

  output logic        table_ready
);

  // SLOTS
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always_comb begin
    case (group_mode)
      2'd0:    lookup_port = 2'd0;
      2'd1:    lookup_port = {1'b0, slot[0]};
      default: lookup_port = slot;
    endcase
  end

  // CLEARING AFTER RESET
  logic       clearing;
  logic [7:0] clear_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else if (clearing && clear_dest == 8'hff) begin
      clearing <= 1'b0;
    end
  end

  logic clear_clk;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!rst_n || clearing),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_dest <= '0;
    end else begin
      clear_dest <= clear_dest + 8'd1;
    end
  end

  assign table_ready = !clearing;

  // TABLE ACCESS STATE
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_MERGE,
    ACCESS_WRITE
  } access_state_t;

  access_state_t access_state;
  logic [31:0]   merged_entry;

  // SLOT USE
  // A table read or write takes the slot ahead of its lookup, which moves to the port's next
  // slot. Lookups can be queued on every slot for as long as short packets arrive, so an access
  // that waited for a free slot could wait without end.
  logic access_slot;
  logic access_read;
  logic access_write;

  assign access_slot  = access_state == ACCESS_READ || access_state == ACCESS_WRITE;
  assign lookup_take  = !clearing && !access_slot && lookup_pending;
  assign access_read  = !clearing && access_state == ACCESS_READ;
  assign access_write = !clearing && access_state == ACCESS_WRITE;

  // ROUTE TABLE
  logic        table_enable;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wentry;
  logic [31:0] table_entry;

  always_comb begin
    table_enable = clearing || lookup_take || access_read || access_write;
    table_we     = clearing || access_write;
    if (clearing) begin
      table_addr   = clear_dest;
      table_wentry = '0;
    end else if (access_slot) begin
      table_addr   = table_dest;
      table_wentry = merged_entry;
    end else begin
      table_addr   = lookup_dest;
      table_wentry = merged_entry;
    end
  end

  sram_256x32 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_we),
    .addr    (table_addr),
    .wdata   (table_wentry),
    .rdata   (table_entry)
  );

  // READ CYCLE
  logic       lookup_read;
  logic [1:0] lookup_read_port;
  logic       lookup_read_maintenance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read <= 1'b0;
    end else begin
      lookup_read <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    lookup_read_port        <= lookup_port;
    lookup_read_maintenance <= lookup_maintenance;
  end

  // DECISION
  logic [7:0] route_byte;
  logic [2:0] egress_group;
  logic [1:0] egress_port;
  logic [1:0] egress_mode;
  logic       egress_port_exists;
  logic       route_usable;

  always_comb begin
    case (lookup_read_port)
      2'd0:    route_byte = table_entry[7:0];
      2'd1:    route_byte = table_entry[15:8];
      2'd2:    route_byte = table_entry[23:16];
      default: route_byte = table_entry[31:24];
    endcase
    egress_group = route_byte[4:2];
    egress_port  = route_byte[1:0];
    case (egress_group)
      3'd0:    egress_mode = width_map[1:0];
      3'd1:    egress_mode = width_map[3:2];
      3'd2:    egress_mode = width_map[5:4];
      3'd3:    egress_mode = width_map[7:6];
      3'd4:    egress_mode = width_map[9:8];
      3'd5:    egress_mode = width_map[11:10];
      default: egress_mode = 2'd2;
    endcase
    if (egress_mode == 2'd3) begin
      egress_mode = 2'd2;
    end
    case (egress_mode)
      2'd0:    egress_port_exists = egress_port == 2'd0;
      2'd1:    egress_port_exists = !egress_port[1];
      default: egress_port_exists = 1'b1;
    endcase
    route_usable = route_byte[7] && egress_group < 3'd6 && egress_port_exists;
  end

  // An egress port no wider than the ingress port has a mode code no smaller.
  assign result_valid = lookup_read;
  assign result_route = route_byte;
  assign result_drop  = !lookup_read_maintenance && !route_usable;
  assign result_cut   = !lookup_read_maintenance && route_usable && egress_mode >= group_mode;

  // ROUTE BYTE ACCESS
  logic [31:0] entry_with_byte;

  // Bytes are picked by case, not by a variable part-select, to keep the
  // write merge free of negative shift offsets in translated netlists.
  always_comb begin
    entry_with_byte = table_entry;
    case (table_port)
      2'd0:    entry_with_byte[7:0]   = table_wdata;
      2'd1:    entry_with_byte[15:8]  = table_wdata;
      2'd2:    entry_with_byte[23:16] = table_wdata;
      default: entry_with_byte[31:24] = table_wdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (table_request) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (access_read) begin
            access_state <= ACCESS_MERGE;
          end
        end
        ACCESS_MERGE: begin
          access_state <= table_write ? ACCESS_WRITE : ACCESS_IDLE;
        end
        default: begin
          if (access_write) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  logic merge_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (access_state == ACCESS_MERGE),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_entry <= entry_with_byte;
  end

  assign table_done  = (access_state == ACCESS_MERGE && !table_write) || access_write;
  always_comb begin
    case (table_port)
      2'd0:    table_rdata = table_entry[7:0];
      2'd1:    table_rdata = table_entry[15:8];
      2'd2:    table_rdata = table_entry[23:16];
      default: table_rdata = table_entry[31:24];
    endcase
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lookup_take |=> lookup_read);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lookup_take && (access_read || access_write)));

endmodule
