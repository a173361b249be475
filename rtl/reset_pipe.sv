// Registered stages of the synchronous reset.
module reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES:0] stage;

  assign stage[0] = rst_n_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[i+1] <= stage[i];
    end
  end

  assign rst_n_out = stage[STAGES];

endmodule
