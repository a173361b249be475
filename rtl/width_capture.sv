// Lane group widths, sampled while the core is in reset and held after.
module width_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] lane_mode,
  output logic [11:0] width_map
);

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    width_map <= lane_mode;
  end

endmodule
