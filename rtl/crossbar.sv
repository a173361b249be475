// Seven-port crossbar with per-output allocation and output registers.
module crossbar #(
  parameter int PORTS       = 7,
  parameter int WIDTH       = 144,           // 128 data and 16 sideband bits, sideband on top
  parameter int COPIES      = 6,               // copies of each select and ready, one for each slice
  parameter int DETOUR_PORT = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [PORTS-1:0]            in_valid,
  input  logic [PORTS-1:0][WIDTH-1:0] in_word,
  output logic [PORTS-1:0][COPIES-1:0] in_ready,   // all copies of an input carry the same value

  output logic [PORTS-1:0]            out_valid,
  output logic [PORTS-1:0][WIDTH-1:0] out_word,
  input  logic [PORTS-1:0]            out_ready  // registered at the receiving side
);

  localparam int SLICE_WIDTH = (WIDTH + COPIES - 1) / COPIES;
  localparam int SIDE        = WIDTH - 16;           // first sideband bit

  logic [PORTS-1:0]            head_start;
  logic [PORTS-1:0]            head_end;
  logic [PORTS-1:0][2:0]       head_destination;
  logic [PORTS-1:0][PORTS-1:0] request;         // [output][input]
  logic [PORTS-1:0][PORTS-1:0] take;            // [output][input]
  logic [PORTS-1:0]            move;
  logic [PORTS-1:0][WIDTH-1:0] selected_word;
  logic [PORTS-1:0][COPIES-1:0][PORTS-1:0] take_copy;  // [output][copy][input]

  // HEAD DECODE
  for (genvar i = 0; i < PORTS; i++) begin : g_head
    assign head_start[i]       = in_word[i][SIDE+15];
    assign head_end[i]         = in_word[i][SIDE+14];
    assign head_destination[i] = in_word[i][SIDE+1] ? 3'(DETOUR_PORT) : in_word[i][SIDE+11:SIDE+9];
  end

  // OUTPUTS
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [COPIES-1:0][PORTS-1:0] select;

    for (genvar i = 0; i < PORTS; i++) begin : g_request
      assign request[o][i] = in_valid[i] && head_start[i] && (head_destination[i] == 3'(o));
    end

    output_allocator #(
      .INPUTS (PORTS),
      .COPIES (COPIES)
    ) u_allocator (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (request[o]),
      .head_valid (in_valid),
      .head_start (head_start),
      .head_end   (head_end),
      .load       (out_ready[o]),
      .select     (select),
      .take       (take[o]),
      .move       (move[o])
    );

    // Each slice of the bus has its own copy of the select to keep the fan-out low.
    for (genvar s = 0; s < COPIES; s++) begin : g_slice
      localparam int LOW  = s * SLICE_WIDTH;
      localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

      always_comb begin
        selected_word[o][HIGH:LOW] = '0;
        for (int i = 0; i < PORTS; i++) begin
          selected_word[o][HIGH:LOW] = selected_word[o][HIGH:LOW] | (in_word[i][HIGH:LOW] & {(HIGH-LOW+1){select[s][i]}});
        end
      end

      assign take_copy[o][s] = select[s] & in_valid & {PORTS{out_ready[o]}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else if (out_ready[o]) begin
        out_valid[o] <= move[o];
      end
    end

    // The output word loads on out_ready, a flop at the receiving station.
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (out_ready[o]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      out_word[o] <= selected_word[o];
    end
  end

  // INPUT READY
  // One copy for each slice of the input station, built from that slice's copy of the select.
  always_comb begin
    in_ready = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < COPIES; s++) begin
        for (int o = 0; o < PORTS; o++) begin
          in_ready[i][s] = in_ready[i][s] | take_copy[o][s][i];
        end
      end
    end
  end

  // ASSERTIONS
  for (genvar i = 0; i < PORTS; i++) begin : g_check_input
    logic [PORTS-1:0] taken_by;

    for (genvar o = 0; o < PORTS; o++) begin : g_taken
      assign taken_by[o] = take[o][i];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((taken_by & (taken_by - PORTS'(1))) == '0);
        assert (in_ready[i] == {COPIES{(taken_by != '0)}});
        assert (!(in_valid[i] && head_start[i] && head_destination[i] >= 3'(PORTS)));
      end
    end

    for (genvar o = 0; o < PORTS; o++) begin : g_word
      always_ff @(posedge clk) begin
        if (rst_n && take[o][i]) begin
          assert (selected_word[o] === in_word[i]);  // unused lanes of a last word may be unknown
        end
      end
    end
  end

endmodule
