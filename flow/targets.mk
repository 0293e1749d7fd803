# Layout checks and pictures

LAYOUT_DEF ?= $(FINAL_DEF)
LAYOUT_PNG ?= $(BUILD)/layout.png
FLOOR_CHECK = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-case layout-picture

# Hold the placed design and the layout settings to the floorplan and scan targets
check-floorplan: $(STAMPS)/place.done
	CHECK_DEF=$(FLOW_RESULTS)/3_place.odb.def $(FLOOR_CHECK)

# Show that the check fails on settings that miss the targets, with exit code 1 and no other
check-floorplan-case: $(STAMPS)/place.done
	CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk CHECK_DEF=$(FLOW_RESULTS)/3_place.odb.def \
	  $(FLOOR_CHECK); test $$? -eq 1

# Draw the layout for the README
layout-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) \
	  openroad -no_init -threads 4 -exit scripts/layout_picture.tcl
