# Layout for timing and power

# The sourcing script sets root, layout_def and corner (slow, typical or fast).
set corner_tags [dict create slow SS typical TT fast FF]
if { ![dict exists $corner_tags $corner] } {
  puts "read_layout: FAIL unknown corner $corner"
  exit 1
}
if { ![file readable $layout_def] } {
  puts "read_layout: FAIL cannot read $layout_def"
  exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the cells and macros
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $platform_dir/lef/$lef
}
set tag [dict get $corner_tags $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${release}.lib*]
    if { [llength $matches] != 1 } {
      puts "read_layout: FAIL no single $family $vt library for the $corner corner"
      exit 1
    }
    lappend libraries {*}$matches
  }
}

# The macros have a typical view only, which serves every corner.
lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}
puts "read_layout: $corner corner, [llength $libraries] libraries"

# Read the layout and the functional constraints
read_def $layout_def
puts "read_layout: read $layout_def"
read_sdc $root/constraints/cqm_func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, or estimate from placement before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed > 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Hand the extracted parasitics to the timer through a SPEF file, since extraction alone annotates no net
  set spef_file [file join [file dirname [file normalize $layout_def]] [file rootname [file tail $layout_def]].$corner.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  with_output_to_variable annotation { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0.01 * $routed } {
    puts "read_layout: FAIL extracted parasitics reach the timer on too few nets: $annotation"
    exit 1
  }
  set parasitics "extracted from $routed routed nets, $unannotated drivers unannotated"
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  source $root/flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the layout has no routed wires"
}
puts "read_layout: parasitics $parasitics"
