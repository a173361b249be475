module store (clk, scan_en, load, data, word);
  input clk;
  input scan_en;
  input [2:0] load;
  input [11:0] data;
  output [11:0] word;
  wire [2:0] gated;

  ICGx1_ASAP7_75t_R \u_store.g_word[0].u_gate.u_icg  (.CLK(clk), .ENA(load[0]), .SE(scan_en), .GCLK(gated[0]));
  ICGx1_ASAP7_75t_R \u_store.g_word[1].u_gate.u_icg  (.CLK(clk), .ENA(load[1]), .SE(scan_en), .GCLK(gated[1]));
  ICGx1_ASAP7_75t_R \u_store.g_word[2].u_gate.u_icg  (.CLK(clk), .ENA(load[2]), .SE(scan_en), .GCLK(gated[2]));
  DFFHQNx1_ASAP7_75t_R \u_store.word_reg[0]$_DFF_P_  (.CLK(gated[0]), .D(data[0]), .QN(word[0]));
  DFFHQNx1_ASAP7_75t_R \u_store.word_reg[4]$_DFF_P_  (.CLK(gated[1]), .D(data[4]), .QN(word[4]));
  DFFHQNx1_ASAP7_75t_R \u_store.word_reg[8]$_DFF_P_  (.CLK(gated[2]), .D(data[8]), .QN(word[8]));
endmodule
