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
  global clock period toggles
  set toggles [dict create]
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
    } elseif { $depth == 2 && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high x count] } {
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
      dict set toggles [get_full_name $net] $count
      set activity [expr {$count * $period / ($duration * $scale)}]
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

# Count the registers by unit whose clock pin saw a rising edge in the run, and their edges as a share of the
# edges at the clk port, from the toggles of their clock nets. Clock gates count as open when their output toggled.
set units {u_admit u_alloc u_link u_gate u_txsel u_regs top}
proc clocked_registers { run } {
  global toggles units
  set port_net [get_full_name [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]]
  if { ![dict exists $toggles $port_net] || [dict get $toggles $port_net] < 2 } {
    puts "power_ratio: FAIL the $run activity has no clock edges at the clk port"
    exit 1
  }
  set window_cycles [expr {[dict get $toggles $port_net] / 2}]
  set table [dict create]
  foreach unit $units {
    dict set table $unit [list 0 0 0.0]
  }
  set unknown 0
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_memory] || [get_property $inst is_macro] || [get_property $inst is_clock_gate] } {
      continue
    }
    set name [get_full_name $inst]
    set unit [lindex [split $name .] 0]
    if { [lsearch -exact $units $unit] < 0 } {
      set unit top
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $toggles $net] } {
      incr unknown
      continue
    }
    set edges [expr {[dict get $toggles $net] / 2}]
    lassign [dict get $table $unit] registers clocked cycles
    dict set table $unit [list [incr registers] [expr {$clocked + ($edges > 0)}] [expr {$cycles + $edges}]]
  }
  if { $unknown > 0 } {
    puts "power_ratio: FAIL the $run activity has no toggles for the clock nets of $unknown registers"
    exit 1
  }
  set gates 0
  set open 0
  foreach inst [get_cells -quiet -filter "is_clock_gate" *] {
    incr gates
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    if { [dict exists $toggles $net] && [dict get $toggles $net] > 0 } {
      incr open
    }
  }
  puts [format "power_ratio: %s registers clocked in the window of %d clk edges, by unit" $run $window_cycles]
  puts [format "power_ratio:   %-8s %9s %9s %16s" unit registers clocked "share of edges"]
  set total_registers 0
  set total_clocked 0
  set total_cycles 0.0
  foreach unit $units {
    lassign [dict get $table $unit] registers clocked cycles
    set share [expr {$registers > 0 ? 100.0 * $cycles / ($registers * $window_cycles) : 0.0}]
    puts [format "power_ratio:   %-8s %9d %9d %15.1f%%" $unit $registers $clocked $share]
    puts [format "FIGURE %s_clocked_registers_%s %d" $run $unit $clocked]
    incr total_registers $registers
    incr total_clocked $clocked
    set total_cycles [expr {$total_cycles + $cycles}]
  }
  puts [format "power_ratio:   %-8s %9d %9d %15.1f%%" all $total_registers $total_clocked \
    [expr {100.0 * $total_cycles / ($total_registers * $window_cycles)}]]
  puts [format "power_ratio: %s clock gates, %d of them open at least once in the %s window" $gates $open $run]
  puts [format "FIGURE %s_clocked_registers %d" $run $total_clocked]
  puts [format "FIGURE %s_open_clock_gates %d" $run $open]
}

# Split standard-cell power into clock gates, the clock tree's buffers (named by the tree step) that run on
# every edge of their clock and those below a closed gate for part of the run, registers and other cells, in
# watts. A tree buffer runs when its input toggles at least 0.9 times as often as the clk port, or half that on
# axi_clk.
proc class_power { run } {
  global toggles
  set scene [sta::cmd_scene]
  set port_toggles [dict get $toggles [get_full_name [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]]]
  set classes {gates "running tree" "gated tree" registers other}
  set power [dict create]
  set counts [dict create]
  foreach class $classes {
    dict set power $class 0.0
    dict set counts $class 0
  }
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if { [get_property $inst is_memory] || [get_property $inst is_macro] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell] } {
      continue
    }
    if { [get_property $inst is_clock_gate] } {
      set class gates
    } elseif { [regexp {^clk(buf|load|_)} [get_name $inst]] && [regexp {^(BUF|INV|HB)} $cell] } {
      set input [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]]
      set count [expr {[dict exists $toggles $input] ? [dict get $toggles $input] : 0}]
      set class [expr {$count >= 0.45 * $port_toggles ? "running tree" : "gated tree"}]
    } elseif { [regexp {^(SDF|DFF|DLL)} $cell] } {
      set class registers
    } else {
      set class other
    }
    dict set power $class [expr {[dict get $power $class] + [lindex [sta::instance_power $inst $scene] 3]}]
    dict incr counts $class
  }
  foreach class $classes {
    puts [format "power_ratio: %-8s %-12s %6d cells, %.3f mW" $run $class [dict get $counts $class] \
      [expr {1000.0 * [dict get $power $class]}]]
    puts [format "FIGURE power_%s_%s_mw %.3f" $run [string map {" " _} $class] [expr {1000.0 * [dict get $power $class]}]]
  }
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
  clocked_registers $run
  puts "power_ratio: report_power for $run"
  set power [group_power]
  class_power $run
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
