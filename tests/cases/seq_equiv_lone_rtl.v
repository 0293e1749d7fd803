// Sequential equivalence pairing case: the RTL side, one register
module cqm (input clk, input d, input e, output y);
  reg a_q;
  always @(posedge clk) a_q <= d;
  assign y = a_q;
endmodule
