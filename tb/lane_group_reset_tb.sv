module lane_group_reset_tb;

  // RESET TIMING
  // The partition holds two of the four reset stages, so a low rst_n sampled at
  // edge t resets its flops at edge t+2.
  localparam int RESET_STAGES = 2;
  localparam int CLEAR_CYCLES = 256;    // route table cleared before ready rises
  localparam int READY_MARGIN = 64;     // cycles after clearing by which ready must be high
  localparam int PRE_RESET_CYCLES = 4;  // rst_n high, every register still unknown
  localparam int REPORT_LINES = 40;     // unknown outputs printed cycle by cycle

  // CLOCK
  logic clk = 1'b0;
  real period_ns = 0.94117;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n;
  logic [127:0] lane_rx_data;
  logic [3:0]   lane_rx_valid;
  logic [3:0]   lane_rx_sop;
  logic [3:0]   lane_rx_eop;
  logic [3:0]   lane_rx_ready;
  logic [127:0] lane_tx_data;
  logic [3:0]   lane_tx_valid;
  logic [3:0]   lane_tx_sop;
  logic [3:0]   lane_tx_eop;
  logic [3:0]   lane_tx_error;
  logic [3:0]   lane_tx_ready;
  logic [135:0] bridge_outer_in;
  logic [135:0] bridge_outer_out;
  logic [135:0] bridge_spine_in;
  logic [135:0] bridge_spine_out;
  logic [127:0] xbar_tx_data;
  logic [15:0]  xbar_tx_side;
  logic         xbar_tx_valid;
  logic         xbar_tx_ready;
  logic [127:0] xbar_rx_data;
  logic [15:0]  xbar_rx_side;
  logic         xbar_rx_valid;
  logic         xbar_rx_ready;
  logic [2:0]   cfg_group_id;
  logic [11:0]  cfg_width_map;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic         cfg_req_kind;
  logic [1:0]   cfg_req_port;
  logic [7:0]   cfg_req_dest;
  logic [7:0]   cfg_req_wdata;
  logic         cfg_rsp_valid;
  logic [15:0]  cfg_rsp_data;
  logic         cfg_done_valid;
  logic [1:0]   cfg_done_port;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lane_group dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_rx_data     (lane_rx_data),
    .lane_rx_valid    (lane_rx_valid),
    .lane_rx_sop      (lane_rx_sop),
    .lane_rx_eop      (lane_rx_eop),
    .lane_rx_ready    (lane_rx_ready),
    .lane_tx_data     (lane_tx_data),
    .lane_tx_valid    (lane_tx_valid),
    .lane_tx_sop      (lane_tx_sop),
    .lane_tx_eop      (lane_tx_eop),
    .lane_tx_error    (lane_tx_error),
    .lane_tx_ready    (lane_tx_ready),
    .bridge_outer_in  (bridge_outer_in),
    .bridge_outer_out (bridge_outer_out),
    .bridge_spine_in  (bridge_spine_in),
    .bridge_spine_out (bridge_spine_out),
    .xbar_tx_data     (xbar_tx_data),
    .xbar_tx_side     (xbar_tx_side),
    .xbar_tx_valid    (xbar_tx_valid),
    .xbar_tx_ready    (xbar_tx_ready),
    .xbar_rx_data     (xbar_rx_data),
    .xbar_rx_side     (xbar_rx_side),
    .xbar_rx_valid    (xbar_rx_valid),
    .xbar_rx_ready    (xbar_rx_ready),
    .cfg_group_id     (cfg_group_id),
    .cfg_width_map    (cfg_width_map),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_kind     (cfg_req_kind),
    .cfg_req_port     (cfg_req_port),
    .cfg_req_dest     (cfg_req_dest),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_done_valid   (cfg_done_valid),
    .cfg_done_port    (cfg_done_port),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  int reset_cycles;
  int idle_cycles;
  int width_code;
  int group;
  bit skip_reset;
  string unknown_input;

  int first_low;
  int last_low;
  int acted;
  int ready_by;
  int ready_rise;
  int last_cycle;

  // RESULTS
  int cycle;
  int errors;
  int report_lines;
  int unknown_cycles[string];
  int first_unknown[string];
  int last_unknown[string];
  string unknown_order[$];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // Every bit of a control output must be 0 or 1 in every cycle it is checked.
  function automatic void check_known(string name, logic [135:0] value, int width);
    string bits;
    if (!$isunknown(value))
      return;
    bits = $sformatf("%b", value);
    bits = bits.substr(136 - width, 135);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      unknown_order.push_back(name);
    end
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
    if (report_lines < REPORT_LINES)
      $display("cycle %0d: %s unknown (%s)", cycle, name, bits);
    report_lines++;
  endfunction

  // A data bus only counts while its valid is high.
  function automatic void check_data(string name, logic [135:0] value, int width, logic valid);
    if (valid === 1'b1)
      check_known(name, value, width);
  endfunction

  // INPUTS
  // Lanes idle, every sink ready, no requests, scan off, bridge idle.
  task automatic drive_idle(int next);
    lane_rx_data = '0;
    lane_rx_valid = '0;
    lane_rx_sop = '0;
    lane_rx_eop = '0;
    lane_tx_ready = '1;
    bridge_outer_in = '0;
    bridge_spine_in = '0;
    xbar_tx_ready = 1'b1;
    xbar_rx_data = '0;
    xbar_rx_side = '0;
    xbar_rx_valid = 1'b0;
    cfg_group_id = 3'(group);
    cfg_width_map = {6{2'(width_code)}};
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_kind = 1'b0;
    cfg_req_port = '0;
    cfg_req_dest = '0;
    cfg_req_wdata = '0;
    cfg_done_valid = 1'b0;
    cfg_done_port = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = skip_reset || next < first_low || next > last_low;
  endtask

  // An input left unknown on purpose, to show the bench failing.
  task automatic drive_unknown();
    case (unknown_input)
      "": ;
      "lane_rx_valid": lane_rx_valid = 'x;
      "lane_rx_sop": lane_rx_sop = 'x;
      "lane_tx_ready": lane_tx_ready = 'x;
      "xbar_tx_ready": xbar_tx_ready = 1'bx;
      "xbar_rx_valid": xbar_rx_valid = 1'bx;
      "cfg_width_map": cfg_width_map = 'x;
      "cfg_req_valid": cfg_req_valid = 1'bx;
      "cfg_done_valid": cfg_done_valid = 1'bx;
      "scan_en": scan_en = 1'bx;
      "rst_n": rst_n = 1'bx;
      default: ;
    endcase
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    // The bridge registers have no reset, and their inputs are known from the start.
    if (cycle >= 1) begin
      check_known("bridge_outer_out", bridge_outer_out, 136);
      check_known("bridge_spine_out", bridge_spine_out, 136);
    end
    if (cycle < acted)
      return;

    // Control outputs
    check_known("lane_rx_ready", lane_rx_ready, 4);
    check_known("lane_tx_valid", lane_tx_valid, 4);
    check_known("lane_tx_sop", lane_tx_sop, 4);
    check_known("lane_tx_eop", lane_tx_eop, 4);
    check_known("lane_tx_error", lane_tx_error, 4);
    check_known("xbar_tx_valid", xbar_tx_valid, 1);
    check_known("xbar_tx_side[15] start", xbar_tx_side[15], 1);
    check_known("xbar_tx_side[14] end", xbar_tx_side[14], 1);
    check_known("xbar_tx_side[13:12] lane words", xbar_tx_side[13:12], 2);
    check_known("xbar_tx_side[11:9] destination port", xbar_tx_side[11:9], 3);
    check_known("xbar_tx_side[8:7] egress port", xbar_tx_side[8:7], 2);
    check_known("xbar_tx_side[6:4] source port", xbar_tx_side[6:4], 3);
    check_known("xbar_tx_side[3:2] source ingress port", xbar_tx_side[3:2], 2);
    check_known("xbar_tx_side[1] detour", xbar_tx_side[1], 1);
    check_known("xbar_tx_side[0] route valid or bad", xbar_tx_side[0], 1);
    check_known("xbar_rx_ready", xbar_rx_ready, 1);
    check_known("cfg_rsp_valid", cfg_rsp_valid, 1);

    // Data outputs
    for (int l = 0; l < 4; l++)
      check_data($sformatf("lane_tx_data lane %0d", l), lane_tx_data[32 * l +: 32], 32, lane_tx_valid[l]);
    check_data("xbar_tx_data", xbar_tx_data, 128, xbar_tx_valid);
    check_data("cfg_rsp_data", cfg_rsp_data, 16, cfg_rsp_valid);

    // Nothing leaves an idle core
    if (lane_tx_valid !== 4'b0000 && !$isunknown(lane_tx_valid))
      fail($sformatf("cycle %0d: lane_tx_valid %b in an idle core", cycle, lane_tx_valid));
    if (xbar_tx_valid === 1'b1)
      fail($sformatf("cycle %0d: xbar_tx_valid high in an idle core", cycle));
    if (cfg_rsp_valid === 1'b1)
      fail($sformatf("cycle %0d: cfg_rsp_valid high with no request", cycle));

    // Ready during reset and table clearing, then on every lane
    if (cycle < last_low + RESET_STAGES + CLEAR_CYCLES && lane_rx_ready !== 4'b0000 &&
        !$isunknown(lane_rx_ready))
      fail($sformatf("cycle %0d: lane_rx_ready %b during reset or table clearing", cycle, lane_rx_ready));
    if (cycle >= ready_by && lane_rx_ready !== 4'b1111 && !$isunknown(lane_rx_ready))
      fail($sformatf("cycle %0d: lane_rx_ready %b in an idle core after table clearing", cycle, lane_rx_ready));
    if (ready_rise < 0 && lane_rx_ready === 4'b1111)
      ready_rise = cycle;
  endtask

  // ASSERTIONS
  // The design's assertions judge state that means nothing before the reset
  // has acted, so they are switched on only then, and never without a reset.
  always @(posedge clk)
    if (cycle + 1 == acted && !skip_reset)
      $asserton;

  // CYCLES
  // Outputs are read and inputs driven at the falling edge. Cycle n is the
  // half period after rising edge n.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > 0)
      check_outputs();
    drive_idle(cycle + 1);
    drive_unknown();
    if (cycle >= last_cycle)
      finish_run();
  end

  // END OF RUN
  function automatic void finish_run();
    foreach (unknown_order[i]) begin
      string name = unknown_order[i];
      fail($sformatf("%s unknown in %0d cycles, first cycle %0d, last cycle %0d", name,
                     unknown_cycles[name], first_unknown[name], last_unknown[name]));
    end
    if (report_lines > REPORT_LINES)
      $display("%0d more unknown outputs not printed cycle by cycle", report_lines - REPORT_LINES);
    if (skip_reset)
      $display("rst_n held high, reset skipped, outputs checked from cycle %0d", acted);
    else
      $display("rst_n low in cycles %0d to %0d, reset acted at cycle %0d, checked to cycle %0d",
               first_low, last_low, acted, last_cycle);
    if (ready_rise >= 0)
      $display("lane_rx_ready high on every lane from cycle %0d, %0d cycles after the last reset cycle",
               ready_rise, ready_rise - last_low - RESET_STAGES);
    $display("width code %0d, group %0d%s", width_code, group,
             unknown_input == "" ? "" : {", ", unknown_input, " left unknown"});
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("four-state reset bench failed");
    end
    $finish;
  endfunction

  // MAIN
  initial begin
    $assertoff;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 600;
    if (!$value$plusargs("width=%d", width_code))
      width_code = 0;
    if (!$value$plusargs("group=%d", group))
      group = 1;
    if (!$value$plusargs("unknown_input=%s", unknown_input))
      unknown_input = "";
    skip_reset = $test$plusargs("skip_reset");

    first_low = PRE_RESET_CYCLES + 1;
    last_low = first_low + reset_cycles - 1;
    acted = first_low + RESET_STAGES;
    ready_by = last_low + RESET_STAGES + CLEAR_CYCLES + READY_MARGIN;
    last_cycle = last_low + RESET_STAGES + idle_cycles;
    if (reset_cycles < 1 || width_code < 0 || width_code > 3 || group < 0 || group > 5 ||
        idle_cycles < CLEAR_CYCLES + READY_MARGIN + 100)
      fail("plusargs out of range");
    case (unknown_input)
      "", "lane_rx_valid", "lane_rx_sop", "lane_tx_ready", "xbar_tx_ready", "xbar_rx_valid",
      "cfg_width_map", "cfg_req_valid", "cfg_done_valid", "scan_en", "rst_n": ;
      default: fail({"no input named ", unknown_input, " can be left unknown"});
    endcase

    cycle = 0;
    ready_rise = -1;
    drive_idle(1);
    drive_unknown();
  end

endmodule
