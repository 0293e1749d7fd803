# Synthesis and equivalence commands

SYNTH_TOOL         ?= gatesyn
EQUIV_TOOL         ?= eqcheck
EQUIV_WALL_S       ?= 3600
EQUIV_PLACE_WALL_S ?= 900

# Commands of the synthesis, layout, simulation and equivalence tools
TOOL_COMMANDS := $(SYNTH_TOOL) laypnr poppy $(EQUIV_TOOL)

# Slow-corner libraries, the first Vt first and the macros last
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,$(VT_LIST),$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesize
$(SYNTH_NETLIST): tools/synth.tcl tools/tools.mk tools/clock_gate_names.py tools/unit_counts.awk $(RTL_FILES) $(SDC_FUNC)
	@test -n "$(CELL_LIBS)" || { echo "no slow-corner Liberty under $(LIB_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
	CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" MACROS="$(MACROS)" VT_LIST="$(VT_LIST)" \
	SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=$(CLOCK_GATING) \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 tools/clock_gate_names.py $(SYNTH_NETLIST) $(SYNTH_DIR)/registers.tsv $(SYNTH_DIR)/clock_gates.tsv \
	  || { rm -f $(SYNTH_NETLIST); exit 1; }
	awk -f tools/unit_counts.awk $(SYNTH_DIR)/cells.txt $(SYNTH_NETLIST) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

$(SYNTH_SDC): $(SYNTH_NETLIST)

# Prove the synthesized netlist equal to the RTL
$(EQUIV_DIR)/pass: $(SYNTH_NETLIST) tools/eqcheck.sh tools/eqcheck.yaml.in
	EQUIV_TOOL=$(EQUIV_TOOL) THREADS=$(THREADS) WALL_S=$(EQUIV_WALL_S) DESIGN=$(DESIGN) \
	LIBERTY="$(CELL_LIBS) $(MACRO_LIBS)" \
	bash tools/eqcheck.sh $(BUILD) synth/$(DESIGN).v $(notdir $(EQUIV_DIR))

# Reference without the scan outputs, which the RTL ties low and the layout drives from the chains
$(PLACED_REFERENCE): $(RTL_FILES) tools/tools.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Prove the placed netlist equal to the RTL with scan_en held low and the scan outputs taken off both sides
$(EQUIV_PLACE_DIR)/pass: $(PLACED_NO_SCAN) $(PLACED_REFERENCE) $(SYNTH_NETLIST) tools/eqcheck.sh tools/eqcheck_place.yaml.in
	EQUIV_TOOL=$(EQUIV_TOOL) THREADS=$(THREADS) WALL_S=$(EQUIV_PLACE_WALL_S) DESIGN=$(DESIGN) \
	LIBERTY="$(CELL_LIBS) $(MACRO_LIBS)" REFERENCE=$(notdir $(PLACED_DIR))/$(notdir $(PLACED_REFERENCE)) \
	bash tools/eqcheck.sh $(BUILD) $(notdir $(PLACED_DIR))/$(notdir $(PLACED_NO_SCAN)) $(notdir $(EQUIV_PLACE_DIR)) \
	  tools/eqcheck_place.yaml.in

# Show that the renaming stops on a clock gate that drives no register
.PHONY: clock-gate-names-case
clock-gate-names-case: tools/clock_gate_names.py tests/cases/clock_gate_names_fault.v tests/cases/clock_gate_names_fault.tsv
	@mkdir -p build/cases
	cp tests/cases/clock_gate_names_fault.v tests/cases/clock_gate_names_fault.tsv build/cases/
	python3 tools/clock_gate_names.py build/cases/clock_gate_names_fault.v build/cases/clock_gate_names_fault.tsv \
	  build/cases/clock_gates.tsv > build/cases/clock_gate_names.log 2>&1; \
	status=$$?; cat build/cases/clock_gate_names.log; \
	test $$status -eq 1 && grep -q 'clockgate\$$_2 drives no register' build/cases/clock_gate_names.log \
	  || { echo "clock-gate-names-case: exit $$status, expected 1 on the gate without registers"; exit 1; }
