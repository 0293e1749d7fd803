include = "signoff/cqm.limits.toml"
name = "cqm_eco1"

# Revision B's first change, the guaranteed minimum, on the routed layout of
# revision A. make eco1 applies the patches under eco/eco1 to copies of the
# sources and builds every file named here.
design = "eco/eco1/design.json"

# The timing audit of some 80,000 cells takes close to an hour at one thread
patience = 3

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco1/synth/cqm.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# The change starts from revision A's routed layout, which keeps its ports,
# pin shapes and order, outline, placement and clock tree. The exceptions
# are the cells that the change itself removes and the 64 minimum registers,
# which join existing leaves of the register file's clock gate as new sinks.
# The removed cells are the four tie cells that held port_cfg_rd_q[27:24]
# at 0. The layout names a tie cell after the register that it drives and a
# number, so the patterns match the register's bit and not the number.
[frozen]
start = "build/cqm/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.port_cfg_rd_q*24*_DFFE_PP__*", "u_regs.port_cfg_rd_q*25*_DFFE_PP__*",
          "u_regs.port_cfg_rd_q*26*_DFFE_PP__*", "u_regs.port_cfg_rd_q*27*_DFFE_PP__*", "u_regs.minimum_q*"]
reason = "the guaranteed-minimum ECO removes the four tie cells that held PORT_CFG bits 27:24 low (named after u_regs.port_cfg_rd_q[24..27] by the layout, with a number that each layout draws anew) and adds the 64 minimum registers (u_regs.minimum_q*) as new sinks of existing leaves of the register file's clock gate; the cells that its timing repair resizes keep their places, which the check does not count as changes"

# The change adds or moves at most 300 instances. Its new registers are
# u_regs.minimum_q[0] to [63], each on a leaf of the register file's clock
# gate (u_regs.u_unit_gate) and ahead of a register of that leaf in its
# chain: 44 registers of u_regs.shift_q, 12 of u_regs.credit_q and 8 of
# u_regs.c_port_sel (5_4_eco1_cells.txt lists each pair).
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300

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
