# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and read them for each corner
proc read_extracted { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slacks { label } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# Review finding R9 keeps 60 ps of setup at the admit decision for the
# guaranteed-minimum term that a later change ORs into it. This session alone
# times every path into the decision's loads against the clock period less the
# reserve and 6 ps of margin for routing, so that the setup repair below works
# on them until the reserve is kept. The sign-off constraints keep the
# single-cycle check.
set admit_reserve_ps 66.0

# Find the decision's loads
source [file join [file dirname [info script]] .. scripts admit_loads.tcl]
set admit_pins [admit_load_pins [admit_loads]]
if { [llength $admit_pins] == 0 } {
  puts "eco: no admit decision load found"
  exit 1
}
puts "eco: [llength $admit_pins] endpoints load the admit decision"
set admit_limit [expr {[get_property [get_clocks clk] period] - $admit_reserve_ps}]

proc admit_slack { label } {
  set paths [find_timing_paths -to $::admit_pins -path_delay max -group_path_count 1]
  set slack [expr {[[lindex $paths 0] slack] * 1e12 + $::admit_reserve_ps}]
  puts [format "eco: %s: admit decision setup %.1f ps, %.0f ps wanted" \
          $label $slack $::admit_reserve_ps]
  return $slack
}

read_extracted 5_4_eco_before
lassign [report_slacks "routed"] setup hold
set_max_delay $admit_limit -to $admit_pins
set admit [admit_slack "routed"]
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# Leave a clean layout untouched
set hold_margin $::env(CQM_ECO_HOLD_MARGIN)
set setup_margin $::env(CQM_ECO_SETUP_MARGIN)
if { $setup >= $setup_margin && $hold >= $hold_margin && $admit >= $admit_reserve_ps } {
  puts "eco: no repair needed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Record the cells, then repair on the extracted delays
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if { $setup < $setup_margin || $admit < $admit_reserve_ps } {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -skip_last_gasp -verbose
}

# Freeze every cell that kept its size, so that only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus FIRM
  }
}
if { $hold < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Drop the wires of every net on a new, resized or moved cell, so that the router connects them again
set changed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted 5_4_eco_after
admit_slack "after the repair"
unset_path_exceptions -to $admit_pins
report_slacks "after the repair"
report_checks -path_delay min -corner fast -group_path_count 10 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
