# Sign-off of revision A, of its first change (ECO 1) and of revision B (ECO 2 on ECO 1)
#
# make signoff builds the three layouts and the hand-off views of revisions A and B, runs the sign-off
# command on the three configurations, two at a time, and runs the project's own checks on each: four-state
# reset, scan shift, idle power and clock balance, the equivalence of each change's netlist with its patched
# RTL, the placement of the new registers, the admission reserve of revision A, and the cases that show
# each check failing on a bad input. Every part runs even when one before it fails, and the target fails if
# any part did. Each part's log is in build/signoff_logs.

SIGNOFF_THREADS ?= 4
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_revb

# Three sign-off runs side by side need more than this machine's 47 GB, and the kernel stopped one of them.
# Each holds about 9 GB besides its tools, so at most two run at once and the third takes the first free slot.
SIGNOFF_JOBS ?= 2
SIGNOFF_LOGS    := build/signoff_logs
MODEL_FILES     := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

.PHONY: signoff signoff-inputs views views-b own-checks own-checks-a own-checks-eco1 own-checks-b

# Revision B's views
ECO2_VIEWS := $(ECO2_BUILD)/views
$(eval $(call views_rule,B,$(ECO2_FLOW_MAKE),$(ECO2_RESULTS),$(ECO2_GDS),$(ECO2_VIEWS),$(ECO2_BUILD)/views.done,$(ECO2_DEF) $(ECO2_GDS)))
views-b: $(ECO2_BUILD)/views.done

views: views-a views-b

# What the three configurations read: each layout, each patched source tree and its synthesis
signoff-inputs: $(FINAL_DEF) $(FINAL_GDS) views eco1-sources eco1-synth eco1-layout eco2-src eco2-synth eco2-layout

# Own checks of revision A, with the failure cases and the admission reserve that revision A keeps for ECO 1.
# The reserve's case raises the reserve above any slack, so the check must fail on it with exit code 1.
own-checks-a:
	status=0; \
	$(MAKE) --no-print-directory -k checks checks-cases CHECK_THREADS=$(CHECK_THREADS) || status=1; \
	LAYOUT_DEF=$(FINAL_DEF) openroad -no_init -threads $(CHECK_THREADS) -exit scripts/admit_slack.tcl || status=1; \
	env $$(cat tests/cases/admit_reserve_above_slack.env) LAYOUT_DEF=$(FINAL_DEF) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/admit_slack.tcl > $(STAGE_LOGS)/admit_slack_case.log 2>&1; \
	case_status=$$?; \
	grep '^admit_slack: FAIL' $(STAGE_LOGS)/admit_slack_case.log; \
	{ test $$case_status -eq 1 && grep -q '^admit_slack: FAIL .* below the .* reserve' $(STAGE_LOGS)/admit_slack_case.log; } \
	  || { echo "admit_slack case: exit $$case_status, expected 1 below the reserve"; status=1; }; \
	exit $$status

# Own checks of ECO 1 on its patched sources and layout, its equivalence and the equivalence's case, by the team's
# check and by the open tools', whose case stands in for the team's where that gives no answer. The inner make
# takes the layout as given (-o), so it would keep the netlists and activity of an older layout: the checks start anew.
own-checks-eco1:
	rm -rf $(ECO1_BUILD)/checks
	status=0; \
	$(MAKE) --no-print-directory -k -o $(ECO1_DEF) -o $(ECO1_SYNTH) checks ECO_COPY=1 ECO2_INNER=1 \
	  BUILD=$(ECO1_BUILD) CHECKS_DIR=$(ECO1_BUILD)/checks CHECKS_DEF=$(ECO1_DEF) CHECK_THREADS=$(CHECK_THREADS) \
	  RTL_FILES="$(ECO1_RTL_FILES)" BENCH_FILES="$(MODEL_FILES) $(ECO1_BENCH)" || status=1; \
	$(MAKE) --no-print-directory -k eco1-equiv eco1-equiv-case THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k eco1-seq-equiv eco1-seq-equiv-case || status=1; \
	exit $$status

# Own checks of revision B on its patched sources and layout, its equivalence, the new registers' clock and
# chain, and the cases of both. The equivalence runs twice, by the team's check and by the open tools', whose case
# stands in for the team's, which gives no answer on the case netlist
own-checks-b:
	rm -rf $(ECO2_BUILD)/checks
	status=0; \
	$(MAKE) --no-print-directory -k -o $(ECO2_DEF) -o $(ECO2_BUILD)/synth/$(DESIGN).v checks ECO_COPY=1 ECO2_INNER=1 \
	  BUILD=$(ECO2_BUILD) CHECKS_DIR=$(ECO2_BUILD)/checks CHECKS_DEF=$(ECO2_DEF) CHECK_THREADS=$(CHECK_THREADS) \
	  RTL_FILES="$(ECO2_RTL)" BENCH_FILES="$(MODEL_FILES) $(ECO2_SRC)/model/cqm_model.sv $(ECO2_SRC)/tb/cqm_tb.sv" \
	  || status=1; \
	$(MAKE) --no-print-directory -k eco2-equiv eco2-check eco2-equiv-case eco2-check-case THREADS=$(CHECK_THREADS) \
	  || status=1; \
	$(MAKE) --no-print-directory -k eco2-seq-equiv eco2-seq-equiv-case || status=1; \
	exit $$status

own-checks: own-checks-a own-checks-eco1 own-checks-b

signoff: signoff-inputs
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	for part in a eco1 b; do \
	  $(MAKE) --no-print-directory own-checks-$$part > $(SIGNOFF_LOGS)/own_checks_$$part.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I {} sh -c \
	  'signoff run signoff/{}.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/{}.log 2>&1' || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff $$config: $$(tail -1 $(SIGNOFF_LOGS)/$$config.log)"; \
	done; \
	for part in a eco1 b; do \
	  grep -hE '^[a-z_]+: (PASS|FAIL)|^(SCAN|XCHECK|EQUIV)|FAIL|EQUIVALENT' $(SIGNOFF_LOGS)/own_checks_$$part.log \
	    | sed "s/^/own checks $$part: /" | head -40; \
	done; \
	exit $$status
