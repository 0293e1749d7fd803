# Reference and equivalence check of the ECO 1 layout

# Reference of the patched RTL without the scan outputs, which the RTL ties low
$(ECO1_REFERENCE): $(ECO1_STAMPS)/sources.done tools/eco1.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(@D)/ref.findings -o $@ $(ECO1_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Prove the changed layout's netlist equal to the patched RTL, with scan_en held low
$(ECO1_EQUIV_DIR)/pass: $(ECO1_NO_SCAN) $(ECO1_REFERENCE) $(ECO1_SYNTH) tools/eqcheck.sh tools/eqcheck_place.yaml.in
	EQUIV_TOOL=$(EQUIV_TOOL) THREADS=$(THREADS) WALL_S=$(EQUIV_PLACE_WALL_S) DESIGN=$(DESIGN) \
	LIBERTY="$(CELL_LIBS) $(MACRO_LIBS)" REFERENCE=$(notdir $(ECO1_LAYOUT_DIR))/$(notdir $(ECO1_REFERENCE)) \
	bash tools/eqcheck.sh $(ECO1_BUILD) $(notdir $(ECO1_LAYOUT_DIR))/$(notdir $(ECO1_NO_SCAN)) \
	  $(notdir $(ECO1_EQUIV_DIR)) tools/eqcheck_place.yaml.in

# Show that the check finds a difference (exit 1, not 2 for no answer) against the RTL of revision A,
# which has no minimum
eco1-equiv-case: $(ECO1_NO_SCAN) $(PLACED_REFERENCE)
	cp $(PLACED_REFERENCE) $(ECO1_LAYOUT_DIR)/ref_revision_a.v
	cp $(PLACED_REFERENCE).boxes $(ECO1_LAYOUT_DIR)/ref_revision_a.v.boxes
	EQUIV_TOOL=$(EQUIV_TOOL) THREADS=$(THREADS) WALL_S=$(EQUIV_PLACE_WALL_S) DESIGN=$(DESIGN) \
	LIBERTY="$(CELL_LIBS) $(MACRO_LIBS)" REFERENCE=$(notdir $(ECO1_LAYOUT_DIR))/ref_revision_a.v \
	bash tools/eqcheck.sh $(ECO1_BUILD) $(notdir $(ECO1_LAYOUT_DIR))/$(notdir $(ECO1_NO_SCAN)) \
	  equiv_case tools/eqcheck_place.yaml.in; \
	status=$$?; test $$status -eq 1 || { echo "eco1-equiv-case: exit $$status, expected 1 for a difference"; exit 1; }
