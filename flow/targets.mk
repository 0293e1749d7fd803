# Layout views and checks

FLOW_RESULTS = $(BUILD)/flow/results/asap7/$(DESIGN)/base
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_PNG ?= $(BUILD)/layout.png
FLOOR_CHECK = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: layout-defs check-floorplan check-floorplan-case layout-picture

# Write a DEF beside each stage database, such as 3_place.odb.def
layout-defs:
	$(FLOW_MAKE) all_defs

# Hold the placed design and the layout settings to the floorplan and scan targets
check-floorplan:
	$(FLOW_MAKE) 3_place.odb.def
	CHECK_DEF=$(FLOW_RESULTS)/3_place.odb.def $(FLOOR_CHECK)

# Show that the check fails on settings that miss the targets, with exit code 1 and no other
check-floorplan-case:
	$(FLOW_MAKE) 3_place.odb.def
	CHECK_CONFIG=tests/cases/floorplan_bad_settings.mk CHECK_DEF=$(FLOW_RESULTS)/3_place.odb.def \
	  $(FLOOR_CHECK); test $$? -eq 1

# Draw the layout for the README
layout-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) \
	  openroad -no_init -threads 4 -exit scripts/layout_picture.tcl
