// Clock gate netlist with one inferred gate that drives no register
module top(clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire gated_a;
  wire gated_b;
  wire qn;
  ICGx1_ASAP7_75t_R \u_unit.clockgate$_1  (
    .GCLK(gated_a),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  ICGx1_ASAP7_75t_R \u_unit.clockgate$_2  (
    .GCLK(gated_b),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \u_unit.count_q[3]$_DFFE_PP_  (
    .QN(qn),
    .CLK(gated_a),
    .D(d)
  );
  INVx1_ASAP7_75t_R \u_unit._1_  (
    .A(qn),
    .Y(q)
  );
endmodule
