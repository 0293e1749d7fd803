# Project checks beside sign-off

CHECKS_DIR     ?= build/checks
CHECKS_DEF     ?= $(BUILD)/final.def
CHECK_THREADS  ?= 4
CHECKS_NETLIST := $(CHECKS_DIR)/layout/$(DESIGN).v
CHECKS_CHAINS  := $(CHECKS_DIR)/layout/chains.txt
BENCH_FILES    := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v model/cqm_model.sv tb/cqm_tb.sv
OPENROAD_CHECK  = openroad -no_init -threads $(CHECK_THREADS) -exit

.PHONY: checks checks-cases xcheck xcheck-synth xcheck-layout xcheck-case scan-shift scan-shift-case \
        idle-power idle-power-case clock-balance clock-balance-case

checks: xcheck xcheck-synth xcheck-layout scan-shift idle-power clock-balance

checks-cases: xcheck-case scan-shift-case idle-power-case clock-balance-case

# Four-state reset check on the RTL, the synthesized netlist and the layout's netlist
xcheck:
	RTL_FILES="$(RTL_FILES)" THREADS=$(CHECK_THREADS) bash tools/xcheck.sh $(CHECKS_DIR)/xcheck/rtl rtl

xcheck-synth: $(SYNTH_NETLIST)
	THREADS=$(CHECK_THREADS) bash tools/xcheck.sh $(CHECKS_DIR)/xcheck/synth $(SYNTH_NETLIST)

xcheck-layout: $(CHECKS_NETLIST)
	THREADS=$(CHECK_THREADS) bash tools/xcheck.sh $(CHECKS_DIR)/xcheck/layout $(CHECKS_NETLIST)

# Show that the check fails on RTL with a lost reset, with exit code 1 and no other
xcheck-case:
	rm -rf $(CHECKS_DIR)/xcheck_case
	mkdir -p $(CHECKS_DIR)/xcheck_case
	cp -r rtl $(CHECKS_DIR)/xcheck_case/
	patch -d $(CHECKS_DIR)/xcheck_case -p1 < tests/cases/xcheck_rvalid_unreset.patch
	RTL_FILES="$(addprefix $(CHECKS_DIR)/xcheck_case/,$(RTL_FILES))" XCHECK_STARTS=0 THREADS=$(CHECK_THREADS) \
	  bash tools/xcheck.sh $(CHECKS_DIR)/xcheck_case rtl; test $$? -eq 1

# Netlist and scan chains of the layout
$(CHECKS_NETLIST): $(CHECKS_DEF) scripts/netlist_from_def.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(CHECKS_DEF) NETLIST_OUT=$@ $(OPENROAD_CHECK) scripts/netlist_from_def.tcl
	test -s $@

$(CHECKS_CHAINS): $(CHECKS_DEF) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	SCAN_DEF=$(CHECKS_DEF) SCAN_TABLE=$@ $(OPENROAD_CHECK) scripts/scan_chains.tcl
	test -s $@

# Scan shift through every chain
scan-shift: $(CHECKS_NETLIST) $(CHECKS_CHAINS)
	THREADS=$(CHECK_THREADS) bash tools/scan_shift.sh $(CHECKS_DIR)/scan $(CHECKS_NETLIST) $(CHECKS_CHAINS)

# Show that the shift fails against a chain table that differs from the layout
scan-shift-case: $(CHECKS_NETLIST) $(CHECKS_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_case
	awk -f tests/cases/scan_table_wrong.awk $(CHECKS_CHAINS) > $(CHECKS_DIR)/scan_case/chains.txt
	THREADS=$(CHECK_THREADS) bash tools/scan_shift.sh $(CHECKS_DIR)/scan_case $(CHECKS_NETLIST) \
	  $(CHECKS_DIR)/scan_case/chains.txt; test $$? -eq 1

# Idle standard-cell power against full load
idle-power: $(CHECKS_NETLIST)
	for run in workload idle; do \
	  RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)" THREADS=$(CHECK_THREADS) \
	    bash tools/power_activity.sh $(CHECKS_DIR)/power/$$run $(CHECKS_NETLIST) $$run || exit 1; \
	done
	set -o pipefail; POWER_DEF=$(CHECKS_DEF) POWER_IDLE=$(CHECKS_DIR)/power/idle/idle.saif \
	  POWER_WORKLOAD=$(CHECKS_DIR)/power/workload/workload.saif \
	  $(OPENROAD_CHECK) scripts/power_ratio.tcl 2>&1 | grep -v '^\[INFO' | tee $(CHECKS_DIR)/power/power_ratio.log

# Show that the power check fails on activity of another design
idle-power-case:
	POWER_DEF=$(CHECKS_DEF) POWER_IDLE=tests/cases/power_foreign.saif POWER_WORKLOAD=tests/cases/power_foreign.saif \
	  $(OPENROAD_CHECK) scripts/power_ratio.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 1

# Clock insertion, port register skew and the balance of the two trees, at both corners
clock-balance:
	@mkdir -p $(CHECKS_DIR)/clocks
	status=0; \
	for corner in slow fast; do \
	  CLOCK_DEF=$(CHECKS_DEF) CLOCK_CORNER=$$corner $(OPENROAD_CHECK) scripts/clock_balance.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(CHECKS_DIR)/clocks/$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# Show that the clock check fails when a clock is missing
clock-balance-case:
	CLOCK_DEF=$(CHECKS_DEF) CLOCK_CORNER=slow CLOCK_EXTRA=tests/cases/clock_no_axi_clk.tcl \
	  $(OPENROAD_CHECK) scripts/clock_balance.tcl 2>&1 | grep -v '^\[INFO'; test $${PIPESTATUS[0]} -eq 1
