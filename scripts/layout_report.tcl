# Layout stage summary

foreach name {REPORT_STAGE REPORT_FILE SCRIPTS_DIR RESULTS_DIR LOG_DIR} {
  if { ![info exists ::env($name)] } {
    puts stderr "layout_report: $name is not set"
    exit 1
  }
}
set stage $::env(REPORT_STAGE)
foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.sdc] {
  if { ![file readable $file] } {
    puts stderr "layout_report: cannot read $file"
    exit 1
  }
}

# Load the stage with both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lines {}
proc note { args } {
  lappend ::lines [format {*}$args]
}
note "Stage %s, %s" $stage [clock format [file mtime $::env(RESULTS_DIR)/$stage.odb] -format "%Y-%m-%d %H:%M" -gmt 1]

# Estimate or extract the parasitics that the stage allows
set number [string index $stage 0]
if { $number >= 4 } {
  set_propagated_clock [all_clocks]
}
if { $stage eq "5_1_grt" } {
  estimate_parasitics -global_routing
  note "Parasitics: global routes"
} elseif { $number >= 5 } {
  set spef [file join [file dirname $::env(REPORT_FILE)] $stage.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  note "Parasitics: extracted, read for each corner"
} else {
  estimate_parasitics -placement
  note "Parasitics: placement estimate"
}

# Report slack by corner
note ""
note "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    note "%-8s %-6s %10.1f %12.1f" $corner $check [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
  }
}

# Count cells and area, and the utilization over the core
set cells 0
set buffers 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [string match TAPCELL* $name] } {
    set tap_area [expr {$tap_area + $area}]
  } elseif { ![regexp {^(FILLER|DECAP)} $name] } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [string match BUF* $name] } {
      incr buffers
    }
    if { [string match *_SL $name] } {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
note ""
note "Standard cells %d (buffers %d, SLVT %.1f%%), area %.1f um2" $cells $buffers [expr {100.0 * $slvt / $cells}] \
  $cell_area
note "Core %.1f um2, utilization %.1f%% (cells, taps and macros)" $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Report the insertion delay of each clock at its register pins, late at the slow corner, without the memories
note ""
foreach clock {clk axi_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" } {
      lappend arrivals $value
    }
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  note "Clock %-8s %6d pins, insertion min %.1f mean %.1f max %.1f ps" $clock [llength $arrivals] \
    [lindex $arrivals 0] [expr {$total / max([llength $arrivals], 1)}] [lindex $arrivals end]
}

# Read the global route overflow and the router's violations from the logs
proc last_match { file pattern } {
  if { ![file readable $file] } {
    return ""
  }
  set found ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { [regexp $pattern $line -> value] } {
      set found $value
    }
  }
  close $channel
  return $found
}
if { $number >= 5 } {
  set total [last_match $::env(LOG_DIR)/5_1_grt.log {^Total\s+\d+\s+\d+\s+\S+\s+(\d+\s*/\s*\d+\s*/\s*\d+)}]
  note ""
  note "Global route overflow (H / V / total): %s" [expr {$total eq "" ? "not found" : $total}]
}
if { $stage ne "5_1_grt" && $number >= 5 } {
  set violations [last_match $::env(LOG_DIR)/5_2_route.log {Number of violations = (\d+)}]
  note "Router violations at the end: %s" [expr {$violations eq "" ? "not found" : $violations}]
}

# Add the runtime of each step up to this stage
note ""
note "%-28s %10s %12s" step "wall (s)" "memory (MB)"
set total 0
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]] {
  set step [file rootname [file tail $log]]
  if { ![regexp {^\d_} $step] || [string index $step 0] > $number
       || ($stage eq "5_1_grt" && [string match 5_* $step] && ![string match 5_1_* $step]) } {
    continue
  }
  set elapsed [last_match $log {Elapsed time: ([0-9:.]+)}]
  set memory [last_match $log {Peak memory: (\d+)KB}]
  if { $elapsed eq "" } {
    continue
  }
  set seconds 0.0
  foreach part [split $elapsed :] {
    set seconds [expr {$seconds * 60 + [scan $part %f]}]
  }
  set total [expr {$total + $seconds}]
  note "%-28s %10.0f %12.0f" $step $seconds [expr {$memory / 1024.0}]
}
note "%-28s %10.0f" total $total

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
