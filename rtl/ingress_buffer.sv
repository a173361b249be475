// Four ingress banks with their pin registers and the registered read output.
module ingress_buffer (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          bank_write,
  input  logic [3:0][7:0]     bank_row,
  input  logic [3:0][127:0]   bank_data,

  input  logic                read_valid,
  input  logic [1:0]          read_bank,
  input  logic [7:0]          read_row,

  output logic [127:0]        read_data       // two cycles after the pin register, with the request's order
);

  // PIN REGISTERS
  logic [3:0]        pin_enable;
  logic [3:0]        pin_write;
  logic [3:0][7:0]   pin_row;
  logic [3:0][127:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= '0;
      pin_write  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pin_enable[b] <= bank_write[b] || (read_valid && read_bank == 2'(b));
        pin_write[b]  <= bank_write[b];
      end
    end
  end

  // Row and data load every cycle, because the macro ignores them while it is not enabled.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pin_row[b]  <= (read_valid && read_bank == 2'(b)) ? read_row : bank_row[b];
      pin_data[b] <= bank_data[b];
    end
  end

  // BANKS
  logic [3:0][127:0] bank_out;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk    (clk),
      .enable (pin_enable[b]),
      .write  (pin_write[b]),
      .addr   (pin_row[b]),
      .wdata  (pin_data[b]),
      .rdata  (bank_out[b])
    );
  end

  // READ OUTPUT
  logic [1:0] bank_at_pins;
  logic [1:0] bank_at_macro;

  always_ff @(posedge clk) begin
    bank_at_pins  <= read_bank;
    bank_at_macro <= bank_at_pins;
    read_data     <= bank_out[bank_at_macro];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_valid && bank_write[read_bank]));

endmodule
