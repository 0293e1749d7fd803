include = "signoff/cqm.limits.toml"

# The timing audit of some 80,000 cells takes close to an hour at one thread
patience = 3

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/cqm/synth/cqm.v"
def = "build/cqm/final.def"
gds = "build/cqm/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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
