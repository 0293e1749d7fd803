// Sequential equivalence pairing case: a netlist with a register that the RTL
// lacks and that nothing reads, so the check has to pass
module flop (input clk, input D, output Q);
  reg state;
  always @(posedge clk) state <= D;
  assign Q = state;
endmodule

module cqm (input clk, input d, input e, output y);
  wire a;
  (* keep *) wire extra;
  flop a_q (.clk(clk), .D(d), .Q(a));
  (* keep *) flop extra_q (.clk(clk), .D(e), .Q(extra));
  assign y = a;
endmodule
