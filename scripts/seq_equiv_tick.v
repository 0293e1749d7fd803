// AXI4-Lite clock as an enable

// The check steps on every core clock edge. An AXI4-Lite register loads in a
// step only while the free input axi_clk is high, which stands for an edge of
// that clock at this core edge. The real clock, half the rate and aligned, is
// one of the patterns that the free input covers.
(* techmap_celltype = "$dff" *)
module axi_clock_enable (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  // Keep the register's name on the new cell
  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule
