# Guaranteed minimum (ECO 1) on the routed layout of revision A

ECO1_DIR       := eco/eco1
ECO1_BUILD     := build/eco1
ECO1_RTL_FILES := $(addprefix $(ECO1_BUILD)/,$(RTL_FILES))
ECO1_BENCH     := $(addprefix $(ECO1_BUILD)/,model/cqm_model.sv tb/cqm_tb.sv)
ECO1_SYNTH     := $(ECO1_BUILD)/synth/$(DESIGN).v
ECO1_STAMPS    := $(ECO1_BUILD)/stamps
ECO1_RESULTS   := $(ECO1_BUILD)/flow/results/asap7/$(DESIGN)/base
ECO1_FLOW_MAKE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk \
                  WORK_HOME=$(CURDIR)/$(ECO1_BUILD)/flow NUM_CORES=$(THREADS) \
                  SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_SYNTH)
ECO1_DEF       := $(ECO1_BUILD)/final.def
ECO1_GDS       := $(ECO1_BUILD)/final.gds
ECO1_LAYOUT_DIR := $(ECO1_BUILD)/layout
ECO1_NETLIST   := $(ECO1_LAYOUT_DIR)/$(DESIGN).v
ECO1_NO_SCAN   := $(ECO1_LAYOUT_DIR)/$(DESIGN)_no_scan.v
ECO1_REFERENCE := $(ECO1_LAYOUT_DIR)/ref.v
ECO1_EQUIV_DIR := $(ECO1_BUILD)/equiv_layout

.PHONY: eco1 eco1-sources eco1-synth eco1-layout eco1-equiv eco1-equiv-case

eco1: eco1-sources eco1-synth eco1-layout eco1-equiv

# Apply the patches to copies of the frozen sources
eco1-sources: $(ECO1_STAMPS)/sources.done

$(ECO1_STAMPS)/sources.done: $(RTL_FILES) model/cqm_model.sv tb/cqm_tb.sv $(wildcard $(ECO1_DIR)/*.patch)
	rm -rf $(ECO1_BUILD)/rtl $(ECO1_BUILD)/model $(ECO1_BUILD)/tb
	mkdir -p $(ECO1_BUILD) $(ECO1_STAMPS)
	cp -r rtl model tb $(ECO1_BUILD)/
	for patch in $(sort $(wildcard $(ECO1_DIR)/*.patch)); do \
	  echo "eco1: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(ECO1_BUILD) -p1 < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched RTL, for the equivalence checks of sign-off
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_STAMPS)/sources.done
	$(MAKE) --no-print-directory ECO_COPY=1 BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL_FILES)" $(ECO1_SYNTH)

# Change the routed layout of revision A and finish it
eco1-layout: $(ECO1_DEF) $(ECO1_GDS)

$(ECO1_STAMPS)/layout.done: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/eco1.tcl scripts/admit_loads.tcl $(FLOW_DIR)/config.mk \
                            $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/route.tcl
	@mkdir -p $(ECO1_RESULTS) $(ECO1_STAMPS)
	rm -f $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/6_*
	cp $(FLOW_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_4_revision_a.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_4_revision_a.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/$(FLOW_DIR)/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
	  > $(ECO1_BUILD)/eco1.log 2>&1
	grep '^eco1:' $(ECO1_BUILD)/eco1.log
	@! grep -q '^eco1: FAIL' $(ECO1_BUILD)/eco1.log
	test -s $(ECO1_RESULTS)/5_route.odb
	touch $@

$(ECO1_STAMPS)/finish.done: $(ECO1_STAMPS)/layout.done
	set -o pipefail; $(ECO1_FLOW_MAKE) do-finish do-gds 2>&1 | tee $(ECO1_BUILD)/finish.log \
	  | awk '/^Running|^Elapsed time/' || { tail -40 $(ECO1_BUILD)/finish.log; exit 1; }
	touch $@

$(ECO1_DEF): $(ECO1_STAMPS)/finish.done
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_GDS): $(ECO1_STAMPS)/finish.done
	cp $(ECO1_RESULTS)/6_final.gds $@

# Netlists of the changed layout, one of them without the scan outputs
$(ECO1_NETLIST) $(ECO1_NO_SCAN) &: $(ECO1_STAMPS)/finish.done scripts/placed_netlist.tcl
	@mkdir -p $(ECO1_LAYOUT_DIR)
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/placed_netlist.tcl RUN_LOG_NAME_STEM=eco1_netlist \
	  NETLIST_STAGE=6_final NETLIST_OUT=$(CURDIR)/$(ECO1_NETLIST) NETLIST_NO_SCAN=$(CURDIR)/$(ECO1_NO_SCAN) \
	  > $(ECO1_LAYOUT_DIR)/netlist.log 2>&1 || { tail -20 $(ECO1_LAYOUT_DIR)/netlist.log; exit 1; }
	grep '^placed_netlist:' $(ECO1_LAYOUT_DIR)/netlist.log

# Equivalence of the changed layout and the patched RTL
eco1-equiv: $(ECO1_EQUIV_DIR)/pass

include tools/eco1.mk

# Revision A's routed database, from its own flow when it is missing
$(FLOW_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory eco

# Scan shift through every chain of the changed layout, and the check's case with a wrong chain table
.PHONY: eco1-checks eco1-signoff
eco1-checks: $(ECO1_DEF)
	$(MAKE) --no-print-directory scan-shift scan-shift-case CHECKS_DEF=$(ECO1_DEF) CHECKS_DIR=$(ECO1_BUILD)/checks

# Sign-off of revision B's first change
eco1-signoff: eco1 eco1-checks
	signoff run signoff/$(DESIGN)_eco1.toml -j $(THREADS)

# Slack at the endpoints that the change touches, before and after it, setup at the slow corner and hold at
# the fast corner, on extracted wires
.PHONY: eco1-slack
eco1-slack: $(FINAL_DEF) $(ECO1_DEF)
	@mkdir -p $(ECO1_BUILD)/slack
	for layout in revision_a:$(FINAL_DEF) eco1:$(ECO1_DEF); do \
	  for corner in slow fast; do \
	    LAYOUT_DEF=$${layout#*:} CORNER=$$corner openroad -no_init -threads $(CHECK_THREADS) -exit scripts/eco1_slack.tcl \
	      > $(ECO1_BUILD)/slack/$${layout%%:*}_$$corner.log 2>&1 || exit 1; \
	    grep '^eco1_slack:' $(ECO1_BUILD)/slack/$${layout%%:*}_$$corner.log | sed "s/^/$${layout%%:*} $$corner: /"; \
	  done; \
	done
