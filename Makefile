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
CLOCK_GATING ?= 1

# Synthesis results, which the layout reads
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC     := $(SYNTH_DIR)/$(DESIGN).sdc
EQUIV_DIR     := $(BUILD)/equiv

# Placed netlists and their equivalence check
PLACED_DIR       := $(BUILD)/placed
PLACED_NETLIST   := $(PLACED_DIR)/$(DESIGN).v
PLACED_NO_SCAN   := $(PLACED_DIR)/$(DESIGN)_no_scan.v
PLACED_REFERENCE := $(PLACED_DIR)/ref.v
EQUIV_PLACE_DIR  := $(BUILD)/equiv_place

.PHONY: all synth equiv equiv-place tools-check clean FORCE
all: synth

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

equiv-place: $(EQUIV_PLACE_DIR)/pass

include tools/tools.mk
include tools/flow.mk

# Stop early when a command that the flow or the checks call is missing
CHECKED_COMMANDS := $(TOOL_COMMANDS) openroad verilator klayout signoff python3

tools-check:
	@missing=0; \
	for command in $(CHECKED_COMMANDS); do \
	  if found=$$(command -v $$command); then \
	    echo "tools-check: $$command is $$found"; \
	  else \
	    echo "tools-check: $$command is missing from PATH"; \
	    missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ ! -d "$(FLOW_HOME)/platforms/asap7" ]; then \
	  echo "tools-check: no asap7 platform under FLOW_HOME ($(FLOW_HOME))"; \
	  missing=$$((missing + 1)); \
	fi; \
	if [ $$missing -gt 0 ]; then echo "tools-check: $$missing missing"; exit 1; fi

# Layout in the stock flow, one stage at a time
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk \
            WORK_HOME=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(THREADS) \
            SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)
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

place_HOOKS := $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/port_buffers.tcl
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
route_DB    := 5_3_fillcell
route_STEPS := do-5_2_route do-5_3_fillcell

# The timing ECO writes the routed database that the stock finish reads
eco_HOOKS := $(FLOW_DIR)/eco.tcl scripts/admit_loads.tcl
eco_AFTER := route
eco_DB    := 5_route
eco_STEPS := run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco do-5_route.sdc
eco_PREPARE = rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

finish_HOOKS :=
finish_AFTER := eco
finish_DB    := 6_final
finish_STEPS := do-finish do-gds

LAYOUT_STAGES := floorplan place cts grt route eco finish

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

# Placement passes only with its check, and the clock tree waits for it
PLACED_DEF  := $(FLOW_RESULTS)/$(place_DB).odb.def
PLACE_CHECK  = CHECK_DEF=$(PLACED_DEF) openroad -no_init -threads $(THREADS) -exit scripts/check_place.tcl

.PHONY: check-place check-place-case print-placed-def
place check-place: $(STAMPS)/place.checked

$(STAMPS)/cts.inputs: $(STAMPS)/place.checked

$(STAMPS)/place.checked: $(STAMPS)/place.done scripts/check_place.tcl $(SDC_FUNC)
	@rm -f $@
	@echo "place: checking constraints, macros and supply pins"
	set -o pipefail; $(PLACE_CHECK) 2>&1 | tee $(STAGE_LOGS)/check_place.log | grep '^check_place:'
	touch $@

# Show that the check finds each kind of fault, with exit code 1 and no other
PLACE_FAULTS := "matches nothing" "unconstrained endpoint" "is turned to" "not on a supply net"

check-place-case: $(STAMPS)/place.done
	@mkdir -p $(STAGE_LOGS)
	CHECK_EXTRA=tests/cases/place_faults.tcl $(PLACE_CHECK) > $(STAGE_LOGS)/check_place_case.log 2>&1; \
	status=$$?; \
	grep '^check_place:' $(STAGE_LOGS)/check_place_case.log; \
	test $$status -eq 1 || { echo "check-place-case: exit $$status, expected 1"; exit 1; }; \
	for fault in $(PLACE_FAULTS); do \
	  grep -q "^check_place: FAIL.*$$fault" $(STAGE_LOGS)/check_place_case.log \
	    || { echo "check-place-case: no failure for '$$fault'"; exit 1; }; \
	done

print-placed-def:
	@test -s $(PLACED_DEF) || { echo "no placed DEF at $(PLACED_DEF)" >&2; exit 1; }
	@echo $(PLACED_DEF)

# Netlists of the placed design, one of them without the scan outputs
$(PLACED_NETLIST) $(PLACED_NO_SCAN) &: $(STAMPS)/place.done scripts/placed_netlist.tcl
	@mkdir -p $(PLACED_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/placed_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
	  NETLIST_STAGE=$(place_DB) NETLIST_OUT=$(CURDIR)/$(PLACED_NETLIST) NETLIST_NO_SCAN=$(CURDIR)/$(PLACED_NO_SCAN) \
	  > $(PLACED_DIR)/netlist.log 2>&1 || { tail -20 $(PLACED_DIR)/netlist.log; exit 1; }
	grep '^placed_netlist:' $(PLACED_DIR)/netlist.log

# Results for sign-off
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds

finish: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF): $(STAMPS)/finish.done
	cp $(FLOW_RESULTS)/6_final.def $@

$(FINAL_GDS): $(STAMPS)/finish.done
	cp $(FLOW_RESULTS)/6_final.gds $@

# Hand-off views: GDS, abstract, a timing model for each corner written in a session of its own, netlist,
# parasitics and constraints. views_rule NAME, FLOW_MAKE, RESULTS, GDS, OUT, STAMP, DEPENDENCIES
VIEW_CORNERS := slow typical fast

define views_rule
$(6): $(7) $(FLOW_DIR)/views.tcl
	rm -rf $(5)
	mkdir -p $(5)
	grep -v set_driving_cell $(3)/6_final.sdc > $(3)/6_final_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  echo "views $(1): $$$$corner"; \
	  $(2) run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/views.tcl CORNERS=$$$$corner \
	    CQM_VIEWS_DIR=$(CURDIR)/$(5) CQM_VIEWS_SDC=6_final_views.sdc > $(5)/$$$$corner.log 2>&1 \
	    || { tail -20 $(5)/$$$$corner.log; exit 1; }; \
	  test -s $(5)/$(DESIGN)_$$$$corner.lib || { echo "views $(1): no $$$$corner model"; exit 1; }; \
	done
	test -s $(5)/$(DESIGN).lef
	cp $(4) $(5)/$(DESIGN).gds
	cp $(3)/6_final.v $(5)/$(DESIGN).v
	cp $(3)/6_final.spef $(5)/$(DESIGN).spef
	cp $(3)/6_final.sdc $(5)/$(DESIGN).sdc
	touch $(6)
	@ls -l $(5)
endef

# Revision A
VIEWS := $(BUILD)/views
$(eval $(call views_rule,A,$(FLOW_MAKE),$(FLOW_RESULTS),$(FINAL_GDS),$(VIEWS),$(STAMPS)/views.done,$(STAMPS)/finish.done $(FINAL_GDS)))

.PHONY: views views-a
views-a: $(STAMPS)/views.done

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
include scripts/checks.mk

# Late changes on the routed layout of revision A, left out where a change
# builds its own copy of the design through this file
ifndef ECO_COPY
include eco/eco1/rules.mk
endif

clean:
	rm -rf $(BUILD) build/eco1 build/eco2

# Changes after netlist freeze
-include eco/eco2/eco2.mk
include eco/eco2/seq_equiv.mk

# Sign-off of revisions A and B, and the hand-off views of both
ifndef ECO_COPY
ifndef ECO2_INNER
include signoff.mk
endif
endif
