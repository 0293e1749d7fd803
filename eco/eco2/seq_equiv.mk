# Sequential equivalence with the open tools

# The inner calls of revision B's rules leave these out, as they leave out eco2.mk
ifndef ECO2_INNER

SEQ_EQUIV            := scripts/seq_equiv.sh
SEQ_EQUIV_TIME_LIMIT ?= 3600
SEQ_EQUIV_RUN         = LIBERTY="$(CELL_LIBS)" SEQ_EQUIV_TIME_LIMIT=$(SEQ_EQUIV_TIME_LIMIT) bash $(SEQ_EQUIV)

ECO2_SEQ_CASE_NETLIST := $(ECO2_BUILD)/seq_equiv_case_netlist/$(DESIGN)_no_scan.v

.PHONY: eco2-seq-equiv eco1-seq-equiv eco2-seq-equiv-case eco1-seq-equiv-case seq-equiv-pairs-case

# The targets take the netlists and patched sources as they are and do not
# depend on them, because make would otherwise write a netlist again, and run
# the flow, whenever the layout database is newer. The check fails on a
# missing input.

# Prove revision B's routed netlist equal to its patched RTL
eco2-seq-equiv:
	$(SEQ_EQUIV_RUN) $(ECO2_BUILD)/seq_equiv $(ECO2_NO_SCAN) $(ECO2_RTL)

# Prove ECO 1's routed netlist equal to its patched RTL
eco1-seq-equiv:
	$(SEQ_EQUIV_RUN) $(ECO1_BUILD)/seq_equiv $(ECO1_NO_SCAN) $(ECO1_RTL_FILES)

# Show that the check finds the inverted port selection gate. Only exit 1,
# a difference that the prover reported, passes; a crash or time-out does not.
eco2-seq-equiv-case:
	@mkdir -p $(dir $(ECO2_SEQ_CASE_NETLIST))
	sed -f tests/cases/launch_miss_netlist_fault.sed $(ECO2_NO_SCAN) > $(ECO2_SEQ_CASE_NETLIST)
	test "$$(diff $(ECO2_NO_SCAN) $(ECO2_SEQ_CASE_NETLIST) | grep -c '^>')" -eq 1
	$(SEQ_EQUIV_RUN) $(ECO2_BUILD)/seq_equiv_case $(ECO2_SEQ_CASE_NETLIST) $(ECO2_RTL); status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco2-seq-equiv-case: expected exit 1 (a difference), got $$status"; exit 1; fi
	@echo "eco2-seq-equiv-case: the check found the inverted gate"

# Show that the check finds ECO 1's change in ECO 1's routed netlist against
# revision A's RTL, which lacks the minimum registers: they are cut into free
# inputs, and the check has to report a difference (exit 1) where the
# configuration read and the admission decision read them.
eco1-seq-equiv-case:
	@mkdir -p $(ECO1_BUILD)
	$(SEQ_EQUIV_RUN) $(ECO1_BUILD)/seq_equiv_case $(ECO1_NO_SCAN) $(RTL_FILES) | tee $(ECO1_BUILD)/seq_equiv_case.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ]; then echo "eco1-seq-equiv-case: expected exit 1 (a difference), got $$status"; exit 1; fi
	grep -q '^seq_equiv_pairs: 64 netlist register bits without a partner' $(ECO1_BUILD)/seq_equiv_case.log \
	  && ! grep -q '^seq_equiv_pairs: [0-9]* rtl register bits without a partner' $(ECO1_BUILD)/seq_equiv_case.log \
	  || { echo "eco1-seq-equiv-case: expected the 64 minimum register bits, and only they, without a partner"; exit 1; }
	grep -E -q '^seq_equiv: differs at the next state of register (u_regs.port_cfg_rd_q\[2[4-7]\]|u_admit\.)' \
	  $(ECO1_BUILD)/seq_equiv_case.log \
	  || { echo "eco1-seq-equiv-case: the difference is not in the configuration read or the admission"; exit 1; }
	@echo "eco1-seq-equiv-case: the check found the minimum registers' effect"

# The pairing on three small designs: a register that the RTL lacks and the
# output reads is a difference, and one that nothing reads passes
SEQ_PAIRS_CASE := build/cases/seq_equiv_pairs
seq-equiv-pairs-case: scripts/seq_equiv_pairs.py tests/cases/seq_equiv_lone_rtl.v tests/cases/seq_equiv_lone_read.v \
  tests/cases/seq_equiv_lone_unread.v
	rm -rf $(SEQ_PAIRS_CASE)
	mkdir -p $(SEQ_PAIRS_CASE)
	for side in rtl read unread; do \
	  yosys -q -l $(SEQ_PAIRS_CASE)/$$side.log -p "read_verilog tests/cases/seq_equiv_lone_$$side.v; hierarchy -top cqm; \
	    proc; flatten; formalff -clk2ff; setundef -init -zero; techmap; aigmap; opt_clean; splitnets; \
	    write_aiger -zinit -symbols $(SEQ_PAIRS_CASE)/$$side.aig" || exit 1; \
	done
	for side in read unread; do \
	  python3 scripts/seq_equiv_pairs.py $(SEQ_PAIRS_CASE)/rtl.aig $(SEQ_PAIRS_CASE)/$$side.aig \
	    $(SEQ_PAIRS_CASE)/rtl_$$side.aig $(SEQ_PAIRS_CASE)/$${side}_paired.aig || exit 1; \
	  yosys-abc -c "cec -v $(SEQ_PAIRS_CASE)/rtl_$$side.aig $(SEQ_PAIRS_CASE)/$${side}_paired.aig" \
	    > $(SEQ_PAIRS_CASE)/prove_$$side.log 2>&1 || exit 1; \
	done
	grep -q 'NOT EQUIVALENT' $(SEQ_PAIRS_CASE)/prove_read.log && grep -q '^Output y:' $(SEQ_PAIRS_CASE)/prove_read.log \
	  || { echo "seq-equiv-pairs-case: the read register without a partner was not found as a difference at y"; exit 1; }
	grep -q '^Networks are equivalent' $(SEQ_PAIRS_CASE)/prove_unread.log \
	  || { echo "seq-equiv-pairs-case: the unread register without a partner did not pass"; exit 1; }
	@echo "seq-equiv-pairs-case: a read register without a partner differs at y, an unread one passes"

endif
