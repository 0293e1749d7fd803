# Calendar queue manager layout settings

CQM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CQM_FLOW := $(CQM_ROOT)/flow

# Tool selection
-include $(CQM_ROOT)/tools/flow.mk

# Design and inputs
export DESIGN_NAME = cqm
export DESIGN_NICKNAME = cqm
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(CQM_ROOT)/build/cqm/synth/cqm.v
export SDC_FILE ?= $(CQM_ROOT)/constraints/cqm_func.sdc

# The flow unsets SDC_FILE before the clock tree step, which reads it again.
export CQM_SDC_FILE = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

CQM_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CQM_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(CQM_MACRO_LEFS)
export ADDITIONAL_LIBS = $(CQM_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CQM_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CQM_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CQM_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Parasitics, with the clock estimated on M5
export LAYER_PARASITICS_FILE = $(CQM_FLOW)/parasitics.tcl

# Floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(CQM_FLOW)/scan_swap.tcl

# Macros and pins
export MACRO_PLACEMENT_TCL = $(CQM_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export CQM_SCAN_CHAINS = 16

# Taps and power grid
export TAPCELL_TCL = $(CQM_FLOW)/tapcell.tcl
export PDN_TCL = $(CQM_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(CQM_FLOW)/scan_stitch.tcl

# Clock tree
# The tree is built of LVT buffers, which take about a quarter off the RVT tree's insertion delay and with it
# most of the hold repair that derates on unshared branches call for.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CQM_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export CQM_CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
export CQM_CLOCK_BRANCH_CELL = BUFx8_ASAP7_75t_L
export CQM_COARSE_GATES = *u_unit_gate*
export CQM_MEMORY_CLOCK_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L
export CQM_MEMORY_CLOCK_ADVANCE = 40

# The gate engine's and the list update's unit gates are open about half the idle window, so their trees, the
# ungated branch and the axi_clk tree run in idle. Their buffers are sized down to a slew of 72 ps at the slow
# corner with placement wires, from BUFx2 up; on routed layouts with extracted wires that left every register and
# clock gate clock pin under 50 ps at the typical corner, against the sign-off limit of 60 ps.
export CQM_BUSY_GATES = *u_gate.u_unit_gate* *u_link.u_unit_gate*
export CQM_RUNNING_TREE_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CQM_RUNNING_TREE_SLEW = 72

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CQM_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(CQM_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(CQM_FLOW)/route.tcl

# Timing ECO on the routed layout
# Hold at the fast corner moved by up to 11 ps from global to detailed route, on
# input ports whose capture clock is late on the mean, so the repair on extracted
# wires keeps a little margin.
export CQM_ECO_HOLD_MARGIN = 4
# Setup moved by up to 27 ps between routed runs of one netlist, so paths under 15 ps
# are sized up once more on their extracted wires.
export CQM_ECO_SETUP_MARGIN = 15

# Reports
export SKIP_REPORT_METRICS = 1
