# Clock insertion and balance

foreach name {CLOCK_DEF CLOCK_CORNER FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "clock_balance: FAIL $name is not set"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]

# The difference of the two means is skew on every path between clk and axi_clk, so it is held
# to the 30 ps that a port register may lie from its own clock's mean on ASAP7.
set balance_limit_ps 30.0

# Read the layout
set layout_def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
source $root/scripts/read_layout.tcl
if { [info exists ::env(CLOCK_EXTRA)] } {
  puts "clock_balance: adding $::env(CLOCK_EXTRA)"
  source $::env(CLOCK_EXTRA)
}
set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]

# Clock arrival at a pin, midway between early and late
proc arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Sort the clock pins into registers, clock gates and macros, each with its clock and arrival
set registers [dict create]
set gates [dict create]
set macros [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set time [arrival $pin]
  if { [llength $clocks] != 1 || $time eq "" } {
    puts "clock_balance: FAIL [get_full_name $pin] has clocks {$clocks} and arrival {$time}"
    exit 1
  }
  if { [get_property $inst is_memory] || [get_property $inst is_macro] } {
    dict set macros $name [list [lindex $clocks 0] $time]
  } else {
    dict set registers $name [list [lindex $clocks 0] $time]
  }
}
foreach inst [get_cells -quiet -filter "is_clock_gate" *] {
  set time [arrival [get_pins -of_objects $inst -filter "is_clock"]]
  if { $time eq "" } {
    puts "clock_balance: FAIL clock gate [get_full_name $inst] has no clock arrival"
    exit 1
  }
  dict set gates [get_full_name $inst] [list clk $time]
}
puts "clock_balance: [dict size $registers] registers, [dict size $gates] clock gates, [dict size $macros] macros"

# Mean, smallest, largest and standard deviation of a list
proc spread { values } {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set squares 0.0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($squares / $count)}]]
}

# Report insertion delay per clock
set means [dict create]
foreach clock {clk axi_clk} {
  set times {}
  dict for {name entry} $registers {
    if { [lindex $entry 0] eq $clock } {
      lappend times [lindex $entry 1]
    }
  }
  if { [llength $times] == 0 } {
    puts "clock_balance: FAIL no registers on $clock"
    exit 1
  }
  lassign [spread $times] mean low high deviation
  dict set means $clock $mean
  puts [format "clock_balance: %-7s %5d registers, insertion mean %.1f ps, %.1f to %.1f ps, standard deviation %.1f ps" \
    $clock [llength $times] $mean $low $high $deviation]
  puts [format "FIGURE clock_insertion_%s_mean%s_ps %.1f" $clock $suffix $mean]
  puts [format "FIGURE clock_insertion_%s_spread%s_ps %.1f" $clock $suffix [expr {$high - $low}]]
}

# Report the clock gates and the insertion below them
if { [dict size $gates] > 0 } {
  set gate_times [lmap {name entry} $gates {lindex $entry 1}]
  lassign [spread $gate_times] gate_mean gate_low gate_high
  puts [format "clock_balance: clock gates at %.1f ps mean, %.1f to %.1f ps, %.1f ps above the mean clk register" \
    $gate_mean $gate_low $gate_high [expr {[dict get $means clk] - $gate_mean}]]
  puts [format "FIGURE clock_gate_insertion%s_ps %.1f" $suffix $gate_mean]
}

# Report the setup slack at the enables of the gates that drive lower gates and of the others, since a gate's
# enable path loses the insertion delay below it, and the slack into and out of the memory banks beside them
# Find the nearest clock gate above a gate, or none
proc gate_above { inst } {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $net eq "" || [llength $driver] != 1 } {
      return ""
    }
    set cell [$driver instance]
    if { [get_property $cell is_clock_gate] } {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $pin] != 1 } {
      return ""
    }
  }
  return ""
}

proc worst_setup { label pins } {
  global suffix
  if { [llength $pins] == 0 } {
    return
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "clock_balance: FAIL no timed path to the $label"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts [format "clock_balance: %-28s %5d pins, worst setup slack %6.1f ps at %s" $label [llength $pins] $slack \
    [get_full_name [$path pin]]]
  puts [format "FIGURE setup_slack_%s%s_ps %.1f" [string map {" " _} $label] $suffix $slack]
}

set enables [dict create]
set upper [dict create]
set gate_cells [get_cells -quiet -filter "is_clock_gate" *]
foreach inst $gate_cells {
  set parent [gate_above $inst]
  if { $parent ne "" } {
    dict set upper $parent 1
  }
}
foreach inst $gate_cells {
  set level [expr {[dict exists $upper [get_full_name $inst]] ? "upper gate enables" : "leaf gate enables"}]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] eq "ENA" } {
      dict lappend enables $level $pin
    }
  }
}
dict for {level pins} $enables {
  worst_setup $level $pins
}
set bank_inputs {}
set bank_outputs {}
foreach inst [get_cells -quiet -filter "is_memory || is_macro" *] {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_clock] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend bank_inputs $pin
    } else {
      lappend bank_outputs $pin
    }
  }
}
worst_setup "bank inputs" $bank_inputs
set bank_paths [find_timing_paths -through $bank_outputs -path_delay max -group_path_count 1 -sort_by_slack]
if { [llength $bank_paths] > 0 } {
  set slack [expr {[[lindex $bank_paths 0] slack] * 1e12}]
  puts [format "clock_balance: %-28s %5d pins, worst setup slack %6.1f ps at %s" "bank outputs" [llength $bank_outputs] \
    $slack [get_full_name [[lindex $bank_paths 0] pin]]]
  puts [format "FIGURE setup_slack_bank_outputs%s_ps %.1f" $suffix $slack]
}

# Report the worst setup paths between registers with the clock arrival at the launching and capturing pins, to
# show what the branches below the gates leave them. Port paths are left out, because this session reads the
# constraints before the tree's mean arrival is known.
proc clock_arrival_text { pin } {
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
  if { [llength $clock_pin] != 1 } {
    return -
  }
  set time [arrival $clock_pin]
  return [expr {$time eq "" ? "-" : [format %.1f $time]}]
}

set worst_paths {}
foreach path [lrange [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                       -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
  lappend worst_paths [list [expr {[$path slack] * 1e12}] [get_property $path startpoint] [get_property $path endpoint]]
}
foreach entry $worst_paths {
  lassign $entry slack start end
  puts [format "clock_balance: path slack %6.1f ps, clock %s to %s ps, %s to %s" $slack \
    [clock_arrival_text $start] [clock_arrival_text $end] [get_full_name $start] [get_full_name $end]]
}

# Report how far each macro is clocked ahead of its wrapper registers
set advances {}
dict for {name entry} $macros {
  set prefix "[join [lrange [split $name .] 0 end-1] .]."
  set times {}
  dict for {register register_entry} $registers {
    if { [string first $prefix $register] == 0 } {
      lappend times [lindex $register_entry 1]
    }
  }
  if { [llength $times] > 0 } {
    lappend advances [expr {[lindex [spread $times] 0] - [lindex $entry 1]}]
  }
}
if { [llength $advances] > 0 } {
  lassign [spread $advances] advance_mean advance_low advance_high
  puts [format "clock_balance: %d macros clocked %.1f ps ahead of their wrapper registers on average, %.1f to %.1f ps" \
    [llength $advances] $advance_mean $advance_low $advance_high]
  puts [format "FIGURE macro_clock_advance%s_ps %.1f" $suffix $advance_mean]
}

# Find the registers that a net reaches through logic, forwards to loads or backwards to drivers
proc reached_registers { net direction } {
  global registers
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    set pin_side [expr {$direction eq "forward" ? "input" : "output"}]
    set next_side [expr {$direction eq "forward" ? "output" : "input"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $pin_side"] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if { [dict exists $registers $name] } {
        lappend found $name
      } elseif { ![get_property $inst is_memory] && ![get_property $inst is_macro] && ![get_property $inst is_clock_gate] } {
        foreach next [get_pins -quiet -of_objects $inst -filter "direction == $next_side"] {
          set next_net [get_nets -quiet -of_objects $next]
          if { $next_net ne "" } {
            lappend queue $next_net
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Collect the registers behind every functional port
set port_registers {}
set unregistered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|axi_clk|scan_en|scan_in.*|scan_out.*)$} $name] } {
    continue
  }
  if { [$bterm getNet] eq "NULL" } {
    lappend unregistered $name
    continue
  }
  set net_name [[$bterm getNet] getName]
  set net [get_nets -quiet $net_name]
  if { $net eq "" } {
    set net [get_nets -quiet [string map {"\\" ""} $net_name]]
  }
  if { $net eq "" } {
    puts "clock_balance: FAIL net $net_name of port $name is not in the timing graph"
    exit 1
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set reached [reached_registers $net $direction]
  if { [llength $reached] == 0 } {
    lappend unregistered $name
  }
  lappend port_registers {*}$reached
}
set port_registers [lsort -unique $port_registers]
if { [llength $unregistered] > 0 } {
  puts "clock_balance: no register behind [llength $unregistered] unused or constant ports ([join $unregistered {, }])"
}

# Report the skew at the port registers of each clock
foreach clock {clk axi_clk} {
  set times {}
  foreach name $port_registers {
    lassign [dict get $registers $name] register_clock time
    if { $register_clock eq $clock } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    puts "clock_balance: FAIL no port registers on $clock"
    exit 1
  }
  lassign [spread $times] mean low high
  set mean_all [dict get $means $clock]
  set worst [expr {max($high - $mean_all, $mean_all - $low)}]
  puts [format "clock_balance: %-7s %5d port registers, %.1f to %.1f ps, skew %.1f ps, at most %.1f ps from the clock's mean" \
    $clock [llength $times] $low $high [expr {$high - $low}] $worst]
  puts [format "FIGURE port_register_skew_%s%s_ps %.1f" $clock $suffix [expr {$high - $low}]]
}

# Check the balance of the two trees
set difference [expr {[dict get $means axi_clk] - [dict get $means clk]}]
puts [format "FIGURE clock_mean_difference%s_ps %.1f" $suffix $difference]
puts "clock_balance: layout $layout_def, $corner corner, parasitics $parasitics"
if { abs($difference) > $balance_limit_ps } {
  puts [format "clock_balance: FAIL axi_clk mean insertion less clk's is %.1f ps, outside %.0f ps either way" $difference $balance_limit_ps]
  exit 1
}
puts [format "clock_balance: pass, axi_clk mean insertion less clk's is %.1f ps, within %.0f ps either way" $difference $balance_limit_ps]
