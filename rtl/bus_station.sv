// Two-entry skid buffer that registers a crossbar bus and its ready.
module bus_station #(
  parameter int WIDTH  = 144,
  parameter int COPIES = 1                       // copies of out_ready, one for each slice of the word
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_word,
  output logic              in_ready,            // from a register

  output logic              out_valid,
  output logic [WIDTH-1:0]  out_word,            // from a register
  input  logic [COPIES-1:0] out_ready            // all copies carry the same value
);

  localparam int SLICE_WIDTH = (WIDTH + COPIES - 1) / COPIES;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_word;
  logic             out_valid_next;
  logic             skid_valid_next;

  // CONTROL
  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;

    if (in_ready) begin
      if (out_ready[0] || !out_valid) begin
        out_valid_next = in_valid;
      end else begin
        skid_valid_next = in_valid;
      end
    end else if (out_ready[0]) begin
      out_valid_next  = skid_valid;
      skid_valid_next = 1'b0;
    end
  end

  // Ready for the next cycle is known now, so the upstream side sees it from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // PAYLOAD
  // The skid entry is empty whenever in_ready is high, so it may load every such cycle.
  // Its clock is gated by in_ready, which comes from a flop.
  // Each slice of the output word is steered by its own copy of out_ready, which arrives late.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  for (genvar s = 0; s < COPIES; s++) begin : g_slice
    localparam int LOW  = s * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    always_ff @(posedge clk) begin
      if (in_ready && (out_ready[s] || !out_valid)) begin
        out_word[HIGH:LOW] <= in_word[HIGH:LOW];
      end else if (!in_ready && out_ready[s]) begin
        out_word[HIGH:LOW] <= skid_word[HIGH:LOW];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && in_ready && skid_valid));
      assert (!(skid_valid && !out_valid));
      assert (out_ready == {COPIES{out_ready[0]}});
    end
  end

endmodule
