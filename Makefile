# Calendar queue manager

SHELL    := bash
DESIGN   := cqm
BUILD    := build/cqm
FLOW_DIR := flow
THREADS  ?= 8

# Sources and constraints
RTL_FILES := rtl/cqm_pkg.sv $(filter-out rtl/cqm_pkg.sv,$(sort $(wildcard rtl/cqm*.sv)))
SDC_FUNC  := constraints/cqm_func.sdc
SDC_SHIFT := constraints/cqm_shift.sdc

# Library choice shared by synthesis and layout
MACROS       := fakeram_256x64 fakeregfile_128x64
VT_LIST      := RVT LVT SLVT
CLOCK_GATING ?= 0

# Synthesis results, which the layout reads
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN).sdc
EQUIV_DIR     := $(BUILD)/equiv

.PHONY: all synth equiv clean FORCE
all: synth

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

include tools/tools.mk
include tools/flow.mk

# Layout in the stock flow, one stage at a time
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk \
            WORK_HOME=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(THREADS)
FLOW_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/base
STAMPS       := $(BUILD)/stamps
STAGE_LOGS   := $(BUILD)/logs

# Files that every stage reads
LAYOUT_INPUTS := $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_DIR)/config.mk $(FLOW_DIR)/parasitics.tcl tools/flow.mk

# Stages: the hook scripts each one reads, the stage before it, its database and its steps
floorplan_HOOKS := $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl \
                   $(FLOW_DIR)/route.tcl
floorplan_AFTER :=
floorplan_DB    := 2_floorplan
floorplan_STEPS := do-1_synth do-floorplan

# The floorplan starts from the synthesis netlist, in place of the stock flow's own synthesis.
floorplan_PREPARE = mkdir -p $(FLOW_RESULTS) && cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
                    && cp $(SDC_FUNC) $(FLOW_RESULTS)/1_2_yosys.sdc

place_HOOKS := $(FLOW_DIR)/scan_stitch.tcl
place_AFTER := floorplan
place_DB    := 3_place
place_STEPS := do-place

cts_HOOKS := $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl
cts_AFTER := place
cts_DB    := 4_cts
cts_STEPS := do-cts

grt_HOOKS :=
grt_AFTER := cts
grt_DB    := 5_1_grt
grt_STEPS := do-5_1_grt

route_HOOKS :=
route_AFTER := grt
route_DB    := 5_route
route_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish_HOOKS :=
finish_AFTER := route
finish_DB    := 6_final
finish_STEPS := do-finish do-gds

LAYOUT_STAGES := floorplan place cts grt route finish

# A stage's input stamp holds the hashes of its files and of the database before it, and is rewritten only
# when they change, so that make redoes a stage for a change of content and never for a new date alone.
define layout_stage
$(STAMPS)/$(1).inputs: $(LAYOUT_INPUTS) $($(1)_HOOKS) $(if $($(1)_AFTER),$(STAMPS)/$($(1)_AFTER).done) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(LAYOUT_INPUTS) $($(1)_HOOKS) $(if $($(1)_AFTER),$(STAMPS)/$($(1)_AFTER).done) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
	@test -f $(FLOW_RESULTS)/$($(1)_DB).odb || touch $$@

$(STAMPS)/$(1).done: $(STAMPS)/$(1).inputs
	@mkdir -p $(STAGE_LOGS)
	@echo "$(1): running $($(1)_STEPS)"
	$($(1)_PREPARE)
	set -o pipefail; $(FLOW_MAKE) $($(1)_STEPS) 2>&1 | tee $(STAGE_LOGS)/$(1).log \
	  | awk '/^Running|^Elapsed time/' || { tail -40 $(STAGE_LOGS)/$(1).log; exit 1; }
	set -o pipefail; $(FLOW_MAKE) $($(1)_DB).odb.def 2>&1 | tail -3
	sha256sum $(FLOW_RESULTS)/$($(1)_DB).odb > $$@
	@echo "$(1): saved $(FLOW_RESULTS)/$($(1)_DB).odb and its DEF"

.PHONY: $(1)
$(1): $(STAMPS)/$(1).done
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# Results for sign-off
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds

finish: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF): $(STAMPS)/finish.done
	cp $(FLOW_RESULTS)/6_final.def $@

$(FINAL_GDS): $(STAMPS)/finish.done
	cp $(FLOW_RESULTS)/6_final.gds $@

# Hand-off views: GDS, abstract, a timing model for each corner written in a session of its own, netlist,
# parasitics and constraints
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: views
views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/finish.done $(FINAL_GDS) $(FLOW_DIR)/views.tcl
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_final_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/views.tcl CORNERS=$$corner \
	    CQM_VIEWS_DIR=$(CURDIR)/$(VIEWS) CQM_VIEWS_SDC=6_final_views.sdc > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	  test -s $(VIEWS)/$(DESIGN)_$$corner.lib || { echo "views: no $$corner model"; exit 1; }; \
	done
	test -s $(VIEWS)/$(DESIGN).lef
	cp $(FINAL_GDS) $(VIEWS)/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/$(DESIGN).sdc
	touch $@
	@ls -l $(VIEWS)

# Summarize a stage: slack by corner, area, utilization, clocks, overflow, router violations and runtimes
REPORT_DIR := $(BUILD)/reports

report-%: $(STAMPS)/%.done
	@mkdir -p $(REPORT_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/layout_report.tcl REPORT_STAGE=$($*_DB) \
	  REPORT_FILE=$(CURDIR)/$(REPORT_DIR)/$*.txt NUM_CORES=4 > $(REPORT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/$*.log; exit 1; }
	@cat $(REPORT_DIR)/$*.txt

# Print the runtime of every step
.PHONY: runtimes
runtimes:
	@$(FLOW_MAKE) elapsed

-include $(FLOW_DIR)/targets.mk

clean:
	rm -rf $(BUILD)
