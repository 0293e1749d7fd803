# Sequential equivalence model

# The shell script sets these: the side (rtl or netlist), its files, the cell
# and macro models, the combinational libraries, the clock map and the output.
set side $::env(SEQ_EQUIV_SIDE)
set out $::env(SEQ_EQUIV_AIGER)
puts "seq_equiv: building the $side model"

# Read the models and the design
foreach model $::env(SEQ_EQUIV_MODELS) {
  yosys read_verilog $model
}
if {$side eq "rtl"} {
  yosys read_slang -j 1 --top cqm --ignore-assertions --no-implicit-memories {*}$::env(SEQ_EQUIV_FILES)
} else {
  foreach library $::env(SEQ_EQUIV_LIBERTY) {
    yosys read_liberty $library
  }
  yosys read_verilog {*}$::env(SEQ_EQUIV_FILES)
}
yosys hierarchy -check -top cqm
yosys proc
yosys flatten -noscopeinfo

# Stop on any cell that has no model
yosys select -assert-none {*}{t:* t:$* %d}

# Cut the macros: read data in, sampled pins out
yosys expose -input w:*.u_ram.rd_out w:*.u_rf.rdata_out
yosys expose w:*.u_ram.pin_sample w:*.u_ram.edge_parity \
  w:*.u_rf.write_sample w:*.u_rf.write_parity w:*.u_rf.read_sample w:*.u_rf.read_parity

# Hold scan off and drop the scan outputs, which the RTL ties low
yosys delete -port w:scan_en
yosys connect -nounset -set scan_en 1'b0
yosys delete -port w:scan_out
yosys opt_expr
yosys opt_clean
yosys check -assert

# Turn gated clocks into enables, one level of gates in each pass. The
# rewrite is exact: a gate's latch holds its enable as it was just before
# the edge, which is the value that a register enable samples.
for {set pass 1} {$pass <= 4} {incr pass} {
  yosys formalff -declockgate
  yosys opt_clean
}

# Check that every register is on clk or axi_clk and no latch is left
yosys select -assert-none {*}{t:$dff t:$dffe %u w:clk w:axi_clk %u %co1:+[CLK] %d}
yosys select -assert-none {*}{t:$dff t:$dffe %u r:CLK_POLARITY<1 %i}
yosys select -assert-none {*}{t:$*latch* t:$_DLATCH* %u}
yosys select -assert-none {*}{t:$*ff* t:$_*DFF* %u t:$_*FF* %u t:$dff %d t:$dffe %d}
yosys dffunmap

# Step on the core clock, with the AXI4-Lite clock as an enable. A register
# paired with one of the other clock then differs, so the proof also holds each
# pair to one clock, and equal next states on each clock make the designs agree
# for any waveform of the two clocks.
yosys techmap -map $::env(SEQ_EQUIV_TICK) {*}{w:axi_clk %co1:+[CLK] t:$dff %i}
yosys select -assert-none {*}{t:$dff w:clk %co1:+[CLK] %d}
yosys formalff -clk2ff
yosys select -assert-none {*}{w:clk %co t:* %i}

# Start every register at zero and write the AIG. The resets stay free inputs
# and need no prefix: the proof holds from any state in which the paired
# registers agree, and zero on both sides is one.
yosys setundef -init -zero
yosys setundef -zero
yosys techmap
yosys opt_expr
yosys aigmap
yosys opt_clean

# Name each bit by its declared index, which the netlist's flop names use
yosys splitnets
yosys select -assert-none {*}{t:* t:$_AND_ %d t:$_NOT_ %d t:$_FF_ %d}
yosys stat
yosys write_aiger -zinit -symbols $out
puts "seq_equiv: wrote $out"
