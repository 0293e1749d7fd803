# Idle power share

foreach name {POWER_DEF POWER_IDLE POWER_WORKLOAD FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "power_ratio: FAIL $name is not set"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set limit_pct 16.0

# Read the layout at the typical corner
set layout_def $::env(POWER_DEF)
set corner typical
source $root/scripts/read_layout.tcl

# Replace the clocks by a virtual one of the same period. Annotated activity is ignored on the pins
# of a clock network, which would count every gated branch as running.
set period [get_property [get_clocks clk] period]
delete_clock [all_clocks]
create_clock -name activity -period $period
set clock [get_clocks activity]

# Give every pin of each net the toggle rate and duty of that net in the simulator's activity file.
# The file lists the nets of the flat netlist but no cell pins, which read_saif needs.
proc annotate { file } {
  global clock period
  if { ![file readable $file] } {
    puts "power_ratio: FAIL cannot read $file"
    exit 1
  }
  set channel [open $file]
  set duration 0
  set scale 0
  set depth 0
  set nets 0
  set missing 0
  set unknown 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $line -> number unit] } {
      set scale [expr {$number * ($unit eq "ns" ? 1000.0 : 1.0)}]
    } elseif { [regexp {^\(DURATION\s+(\d+)\)} $line -> duration] } {
    } elseif { [regexp {^\(INSTANCE } $line] } {
      incr depth
    } elseif { $depth == 2 && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high x toggles] } {
      # Names escape every special character, but the database escapes only brackets inside a name.
      set net [get_nets -quiet [string map {"\\." . "\\$" $} $name]]
      if { $net eq "" } {
        set net [get_nets -quiet [string map {"\\" ""} $name]]
      }
      if { $net eq "" } {
        incr missing
        continue
      }
      if { $x > 0 } {
        incr unknown
      }
      set activity [expr {$toggles * $period / ($duration * $scale)}]
      set duty [expr {double($high) / $duration}]
      set pins [get_pins -quiet -of_objects $net]
      if { [llength $pins] > 0 } {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock $clock
      }
      incr nets
    }
  }
  close $channel
  if { $duration == 0 || $scale == 0 || $nets == 0 } {
    puts "power_ratio: FAIL $file has no duration, time scale or nets of the design"
    exit 1
  }
  set window_ns [expr {$duration * $scale / 1000.0}]
  puts [format "power_ratio: %s, %.0f ns, %d nets annotated, %d names not in the layout, %d nets unknown for a time" \
    $file $window_ns $nets $missing $unknown]
  return [list $nets $missing $unknown]
}

# Read the group totals of report_power, in watts
proc group_power {} {
  with_output_to_variable text { report_power -digits 4 }
  set power [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total] } {
      dict set power $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if { ![dict exists $power $group] || ![string is double -strict [dict get $power $group]] } {
      puts "power_ratio: FAIL report_power has no $group row"
      puts $text
      exit 1
    }
  }
  return $power
}

# Count the design's nets that have pins, for the annotation share
set design_nets 0
foreach net [get_nets *] {
  if { [llength [get_pins -quiet -of_objects $net]] > 0 } {
    incr design_nets
  }
}

# Report standard-cell power of each run, without the macros
set figures [dict create]
puts "power_ratio: $design_nets nets with pins"
foreach run {workload idle} variable {POWER_WORKLOAD POWER_IDLE} {
  lassign [annotate $::env($variable)] nets missing unknown
  if { $nets < 0.95 * $design_nets || $unknown > 0.01 * $nets } {
    puts "power_ratio: FAIL $run activity covers $nets of $design_nets nets, $unknown of them unknown for a time"
    exit 1
  }
  puts "power_ratio: report_power for $run"
  set power [group_power]
  set cells [expr {1000.0 * ([dict get $power Total] - [dict get $power Macro] - [dict get $power Pad])}]
  puts [format "power_ratio: %-8s registers %.3f mW, logic and clock tree %.3f mW, macros %.3f mW, standard cells %.3f mW" $run \
    [expr {1000.0 * [dict get $power Sequential]}] [expr {1000.0 * [dict get $power Combinational]}] \
    [expr {1000.0 * [dict get $power Macro]}] $cells]
  dict set figures $run $cells
}

# Compare idle with full load
set idle [dict get $figures idle]
set workload [dict get $figures workload]
set ratio [expr {100.0 * $idle / $workload}]
if { [string match extracted* $parasitics] } {
  set status ""
} else {
  set status " (estimate, $parasitics)"
}
puts [format "FIGURE power_cells_workload_mw %.3f" $workload]
puts [format "FIGURE power_cells_idle_mw %.3f" $idle]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
puts "power_ratio: layout $layout_def$status"
if { $ratio > $limit_pct } {
  puts [format "power_ratio: FAIL idle standard-cell power is %.2f%% of full load, above %.0f%%" $ratio $limit_pct]
  exit 1
}
puts [format "power_ratio: pass, idle standard-cell power is %.2f%% of full load, at most %.0f%%" $ratio $limit_pct]
