// One register of the host bridge bus, without reset.
module bridge_stage (
  input  logic         clk,
  input  logic [135:0] data_in,
  output logic [135:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
