# Hand-off views

foreach name {CORNERS CQM_VIEWS_DIR CQM_VIEWS_SDC} {
  if { ![info exists ::env($name)] } {
    puts stderr "views: $name is not set"
    exit 1
  }
}
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  puts stderr "views: one corner a session, not $corner"
  exit 1
}

# Read the final layout, its extracted parasitics and the constraints without driving cells.
# A driving cell on the clock port would be counted into every arc of the model.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb [file tail $::env(CQM_VIEWS_SDC)]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model of this corner
write_timing_model -corner $corner -library_name cqm_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(CQM_VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote the $corner timing model"

# Write the abstract once, with the slow corner
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(CQM_VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote the abstract"
}
