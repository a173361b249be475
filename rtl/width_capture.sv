// Lane group widths, sampled while the core is in reset and held after.
module width_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] lane_mode,
  output logic [11:0] width_map
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_map <= lane_mode;
    end
  end

endmodule
