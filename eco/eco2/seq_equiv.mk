# Sequential equivalence with the open tools

# The inner calls of revision B's rules leave these out, as they leave out eco2.mk
ifndef ECO2_INNER

SEQ_EQUIV            := scripts/seq_equiv.sh
SEQ_EQUIV_TIME_LIMIT ?= 3600
SEQ_EQUIV_RUN         = LIBERTY="$(CELL_LIBS)" SEQ_EQUIV_TIME_LIMIT=$(SEQ_EQUIV_TIME_LIMIT) bash $(SEQ_EQUIV)

ECO2_SEQ_CASE_NETLIST := $(ECO2_BUILD)/seq_equiv_case_netlist/$(DESIGN)_no_scan.v

.PHONY: eco2-seq-equiv eco1-seq-equiv eco2-seq-equiv-case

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

endif
