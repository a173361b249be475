module hold_case(clk, enable, scan_en, scan_in, d, q);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire gated_clk;
  wire q_n;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \data_q$_DFF_P_  (.CLK(gated_clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R _1_ (.A(q_n), .Y(q));
endmodule
