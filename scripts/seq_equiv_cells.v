// Cell models for the sequential equivalence check

// The check reads this file once for each threshold voltage, with the cell
// names renamed from _R to _L and _SL.

// Scan flops. The model stores the true value and drives QN from it, so that a
// zero start state means Q = 0, as it does for the RTL's registers.
module SDFHx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// Flops without scan, as synthesis writes them
module DFFHQNx1_ASAP7_75t_R (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_R (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQNx3_ASAP7_75t_R (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

// Lockup latches, open while CLK is low
module DLLx1_ASAP7_75t_R (input CLK, input D, output Q);
  reg state;
  always @* if (!CLK) state = D;
  assign Q = state;
endmodule

module DLLx2_ASAP7_75t_R (input CLK, input D, output Q);
  reg state;
  always @* if (!CLK) state = D;
  assign Q = state;
endmodule

module DLLx3_ASAP7_75t_R (input CLK, input D, output Q);
  reg state;
  always @* if (!CLK) state = D;
  assign Q = state;
endmodule

// Integrated clock gate: enable latched while CLK is low
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
