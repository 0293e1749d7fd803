# Launch-miss flag, revision B

# The inner calls reuse revision A's rules on the files of revision B and leave these out
ifndef ECO2_INNER

ECO2_DIR   := eco/eco2
ECO2_BUILD := build/eco2
ECO2_SRC   := $(ECO2_BUILD)/src

# Sources and routed database of the revision that the change starts from:
# those of the guaranteed-minimum change (ECO 1), which the stamp builds
ECO2_BASE_SRC   ?= $(ECO1_BUILD)
ECO2_BASE_STAMP ?= $(ECO1_STAMPS)/sources.done
ECO2_START      ?= $(ECO1_RESULTS)/6_final.odb

ECO2_PATCHES := $(sort $(wildcard $(ECO2_DIR)/*.patch))
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-src eco2-synth eco2-layout eco2-equiv eco2-equiv-case eco2-scan eco2-check eco2-check-case

# Copy the sources and apply the patches
eco2-src: $(ECO2_SRC)/.done

$(ECO2_SRC)/.done: $(ECO2_PATCHES) $(ECO2_BASE_STAMP) doc/interface.rst
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/doc
	cp -r $(ECO2_BASE_SRC)/rtl $(ECO2_BASE_SRC)/model $(ECO2_BASE_SRC)/tb $(ECO2_SRC)/
	cp doc/interface.rst $(ECO2_SRC)/doc/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO2_RTL): $(ECO2_SRC)/.done

# Synthesize the patched RTL, for the equivalence reference and sign-off
eco2-synth: $(ECO2_SRC)/.done
	$(MAKE) --no-print-directory $(ECO2_BUILD)/synth/$(DESIGN).v ECO2_INNER=1 BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)"

# Routed database of the previous revision, with its constraints and DEF
ECO2_START_SDC ?= $(basename $(ECO2_START)).sdc
ECO2_START_DEF ?= $(ECO1_DEF)

# ECO 1's finish writes its routed database and constraints
$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.sdc: $(ECO1_STAMPS)/finish.done

# Change the routed layout in a flow variant of its own, then finish it as the stock flow does
ECO2_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco2
ECO2_RESULTS   := $(BUILD)/flow/results/asap7/$(DESIGN)/eco2
ECO2_DEF       := $(ECO2_BUILD)/layout/final.def
ECO2_GDS       := $(ECO2_BUILD)/layout/final.gds

eco2-layout: $(ECO2_DEF) $(ECO2_GDS)

$(ECO2_DEF) $(ECO2_GDS) &: $(ECO2_START) $(ECO2_START_SDC) $(ECO2_DIR)/launch_miss.tcl $(FLOW_DIR)/config.mk
	mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)/layout
	rm -f $(ECO2_RESULTS)/5_route.* $(ECO2_RESULTS)/6_*
	cp $(ECO2_START) $(ECO2_RESULTS)/5_eco2_start.odb
	cp $(ECO2_START_SDC) $(ECO2_RESULTS)/5_eco2_start.sdc
	set -o pipefail; $(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/$(ECO2_DIR)/launch_miss.tcl RUN_LOG_NAME_STEM=5_eco2 \
	  2>&1 | tee $(ECO2_BUILD)/layout/layout.log | grep '^launch_miss:' || { tail -40 $(ECO2_BUILD)/layout/layout.log; exit 1; }
	test -s $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/5_eco2_start.sdc $(ECO2_RESULTS)/5_route.sdc
	set -o pipefail; $(ECO2_FLOW_MAKE) do-finish do-gds 2>&1 | tee $(ECO2_BUILD)/layout/finish.log | awk '/^Running|^Elapsed time/' \
	  || { tail -40 $(ECO2_BUILD)/layout/finish.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DEF)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_GDS)

# Netlists of the changed layout, one of them without the scan outputs
ECO2_NETLIST := $(ECO2_BUILD)/layout/$(DESIGN).v
ECO2_NO_SCAN := $(ECO2_BUILD)/layout/$(DESIGN)_no_scan.v

$(ECO2_NETLIST) $(ECO2_NO_SCAN) &: $(ECO2_DEF) scripts/placed_netlist.tcl
	@mkdir -p $(@D)
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/placed_netlist.tcl RUN_LOG_NAME_STEM=eco2_netlist \
	  NETLIST_STAGE=6_final NETLIST_OUT=$(CURDIR)/$(ECO2_NETLIST) NETLIST_NO_SCAN=$(CURDIR)/$(ECO2_NO_SCAN) \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	grep '^placed_netlist:' $(@D)/netlist.log

# Prove the changed layout's netlist equal to the patched RTL, with the equivalence rules of revision A
eco2-equiv: $(ECO2_NO_SCAN) $(ECO2_BUILD)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory -o $(ECO2_NO_SCAN) -o $(ECO2_BUILD)/synth/$(DESIGN).v $(ECO2_BUILD)/equiv_place/pass \
	  ECO2_INNER=1 BUILD=$(ECO2_BUILD) PLACED_DIR=$(ECO2_BUILD)/layout RTL_FILES="$(ECO2_RTL)" THREADS=$(THREADS)

# Show that the proof fails on the changed layout's netlist with one cell of the port selection inverted. The
# checker must have reported, so that a crash does not count as the expected failure. It ends this case with no
# answer rather than a difference, so any report without a proof counts; eco2-seq-equiv-case finds the difference.
ECO2_CASE_NO_SCAN := $(ECO2_BUILD)/equiv_case_netlist/$(DESIGN)_no_scan.v

eco2-equiv-case: $(ECO2_NO_SCAN) $(ECO2_BUILD)/synth/$(DESIGN).v tests/cases/launch_miss_netlist_fault.sed
	@mkdir -p $(dir $(ECO2_CASE_NO_SCAN))
	sed -f tests/cases/launch_miss_netlist_fault.sed $(ECO2_NO_SCAN) > $(ECO2_CASE_NO_SCAN)
	test "$$(diff $(ECO2_NO_SCAN) $(ECO2_CASE_NO_SCAN) | grep -c '^>')" -eq 1
	rm -rf $(ECO2_BUILD)/equiv_case
	if $(MAKE) --no-print-directory -o $(ECO2_CASE_NO_SCAN) -o $(ECO2_BUILD)/synth/$(DESIGN).v \
	     $(ECO2_BUILD)/equiv_case/pass EQUIV_PLACE_DIR=$(ECO2_BUILD)/equiv_case ECO2_INNER=1 BUILD=$(ECO2_BUILD) \
	     PLACED_DIR=$(ECO2_BUILD)/equiv_case_netlist RTL_FILES="$(ECO2_RTL)" THREADS=$(THREADS); then \
	  echo "eco2-equiv-case: the faulty netlist was proved equal to the changed RTL"; exit 1; \
	fi
	test -s $(ECO2_BUILD)/equiv_case/report.json
	test ! -e $(ECO2_BUILD)/equiv_case/pass

# Shift through all 16 chains of the changed layout
eco2-scan: $(ECO2_DEF)
	$(MAKE) --no-print-directory scan-shift ECO2_INNER=1 CHECKS_DIR=$(ECO2_BUILD)/checks CHECKS_DEF=$(ECO2_DEF) CHECK_THREADS=$(THREADS)

# Hold the new registers to the register file's leaf clock and scan chain
ECO2_CHECK = openroad -no_init -threads $(THREADS) -exit $(ECO2_DIR)/check_registers.tcl

eco2-check: $(ECO2_DEF)
	CHECK_DEF=$(ECO2_DEF) $(ECO2_CHECK) 2>&1 | grep '^check_registers:'; test $${PIPESTATUS[0]} -eq 0

# Show that the check fails on the start layout, which has none of them, with exit code 1 and no other
eco2-check-case:
	CHECK_DEF=$(ECO2_START_DEF) $(ECO2_CHECK) 2>&1 | grep '^check_registers:'; test $${PIPESTATUS[0]} -eq 1

# Sign-off of revision B: the command on the changed layout and the change's own checks
.PHONY: eco2-signoff eco2-checks eco2-checks-cases
eco2-checks: eco2-equiv eco2-scan eco2-check
eco2-checks-cases: eco2-equiv-case eco2-check-case

eco2-signoff: eco2-src eco2-synth eco2-layout
	signoff run signoff/cqm_revb.toml -j $(THREADS) -D start=$(ECO2_START_DEF)
	$(MAKE) --no-print-directory eco2-checks eco2-checks-cases

endif
