module hold_case(clk, enable, scan_en, scan_in, d, q);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire gated_clk;
  wire q_n;
  wire d_held;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \data_q$_DFF_P_  (.CLK(gated_clk), .D(d_held), .SE(scan_en), .SI(scan_in), .QN(q_n));
  HB1xp67_ASAP7_75t_R hold1 (.A(d), .Y(d_held));
  INVx1_ASAP7_75t_R _1_ (.A(q_n), .Y(q));
endmodule
