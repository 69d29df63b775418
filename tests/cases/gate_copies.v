module ilb (clk, en, other, se, d, q0, q1);
  input clk, en, other, se, d;
  output q0, q1;
  wire en_a, en_b, gclk, gclk_copy;
  INVx1_ASAP7_75t_L rebuffer1 (.A(en),
    .Y(en_a));
  INVx1_ASAP7_75t_L rebuffer2 (.A(en_a),
    .Y(en_b));
  ICGx1_ASAP7_75t_SL \u_gate.u_icg  (.CLK(clk),
    .ENA(en),
    .SE(se),
    .GCLK(gclk));
  ICGx2_ASAP7_75t_SL clone_1_u_gate_u_icg (.CLK(clk),
    .ENA(en_b),
    .SE(se),
    .GCLK(gclk_copy));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(gclk),
    .D(d),
    .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(gclk_copy),
    .D(d),
    .QN(q1));
endmodule
