// Four ingress banks with their pin registers and the registered read output.
module ingress_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pin_enable[b]),
      .write   (pin_write[b]),
      .addr    (pin_row[b]),
      .wdata   (pin_data[b]),
      .rdata   (bank_out[b])
    );
  end

  // READ OUTPUT
  // The bank select is decoded one cycle early and kept in one copy for every
  // 16 bits of the output, so that no select net fans out across the word.
  localparam int SELECT_COPIES = 8;

  logic [1:0]                          bank_at_pins;
  logic [SELECT_COPIES-1:0][3:0]       bank_select;

  always_ff @(posedge clk) begin
    bank_at_pins <= read_bank;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      bank_select[c] <= 4'b0001 << bank_at_pins;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      read_data[16*c +: 16] <= ({16{bank_select[c][0]}} & bank_out[0][16*c +: 16])
                             | ({16{bank_select[c][1]}} & bank_out[1][16*c +: 16])
                             | ({16{bank_select[c][2]}} & bank_out[2][16*c +: 16])
                             | ({16{bank_select[c][3]}} & bank_out[3][16*c +: 16]);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_valid && bank_write[read_bank]));

endmodule
