include = "signoff/cqm.limits.toml"
name = "cqm_revb"
design = "eco/eco2/design.json"

# The timing audit of some 80,000 cells takes close to an hour at one thread
patience = 3

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# Routed layout that the launch-miss change starts from: that of the
# guaranteed-minimum change (ECO 1)
[vars]
start = "build/eco1/final.def"

[files]
synth = "build/eco2/synth/cqm.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The scan ports carry no functional data, and the specification gives them
# budgets in shift only. In func they take the core ports' budgets, as the
# SDC sets, so that the last flop of each chain stays a timed path.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.53]

[[mode]]
name = "func"
sdc = ["constraints/cqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains during layout, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from clk to axi_clk"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY; unmapped addresses read zero and ignore writes"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "cpl_data[10]"]
reason = "registers are 32-bit words, so the byte offset is not decoded; cpl_data[10] is a reserved field"

# The change keeps the ports, pins, outline and clock tree of the start, and
# moves none of its cells. The five flag and port registers (u_gate.miss_*)
# are new sinks of a leaf of the gate engine's clock gate, and the registered
# clear (u_regs.miss_clear_q) of a leaf of the register file's clock gate.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_gate.miss_*", "u_regs.miss_clear_q*"]
reason = "the launch-miss flag and port registers are added sinks of a leaf of the gate engine's clock gate, and the registered clear one of a leaf of the register file's clock gate"

# Each change after netlist freeze adds or moves at most 300 instances
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
