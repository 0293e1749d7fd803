# Clock tree balance and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival { iterm } {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / max([llength $iterms], 1)}]
}

proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# List the register and gate clock pins below a net, through buffers and inverters
proc tree_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Count the cells between the clock port and a pin
proc clock_depth { iterm } {
  set depth 0
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return -1
    }
    incr depth
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return $depth
}

proc refresh_timing {} {
  estimate_parasitics -placement
}

proc driver_location { net } {
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc instance_name { object } {
  if { [catch { $object getName } name] } {
    set name [get_name $object]
  }
  return $name
}

# Place the buffers of a chain evenly from its driver toward the mean place of its loads
proc spread_chain { net chain loads } {
  lassign [driver_location $net] from_x from_y
  set links {}
  set next $net
  while { $next ne "NULL" } {
    set link NULL
    foreach iterm [$next getITerms] {
      if { [$iterm isInputSignal] && [lsearch -exact $chain [[$iterm getInst] getName]] >= 0 } {
        set link [$iterm getInst]
      }
    }
    if { $link eq "NULL" } {
      break
    }
    lappend links $link
    set next [[$link findITerm Y] getNet]
  }
  set to_x 0.0
  set to_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set to_x [expr {$to_x + $x / double([llength $loads])}]
    set to_y [expr {$to_y + $y / double([llength $loads])}]
  }
  set count [llength $links]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1.0)}]
    [lindex $links $index] setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] \
      [expr {int($from_y + $share * ($to_y - $from_y))}]
  }
}

# Gather each tree: the ungated branch, every gate's branch and the register interface clock
set trees [dict create free [$block findNet $::clock_free_net]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict set trees [$inst getName] [[$inst findITerm GCLK] getNet]
  }
}
dict set trees axi_clk [[$block findBTerm axi_clk] getNet]
set sinks [dict create]
dict for {name net} $trees {
  dict set sinks $name [tree_sinks $net]
}
refresh_timing

# Pad each early tree to the ungated branch's mean with a chain of buffers right after its gate or port.
# The chain stays below the gate, so that a closed gate still stops it. The first round measures one buffer's delay.
set target [mean_arrival [dict get $sinks free]]
set pads [dict create]
set steps [dict create]
for {set round 0} {$round < 4} {incr round} {
  set added [dict create]
  dict for {name net} $trees {
    set early [expr {$target - [mean_arrival [dict get $sinks $name]]}]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 25.0}]
    if { $name eq "free" || $early < $step / 2.0 } {
      continue
    }
    set count [expr {$round == 0 ? 1 : max(1, int(round($early / $step)))}]
    lassign [driver_location $net] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CQM_CLOCK_PAD_CELL) \
        -buffer_name clk_pad -net_name clk_pad -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      dict lappend pads $name [instance_name $buffer]
    }
    dict set added $name [list $early $count]
    spread_chain $net [dict get $pads $name] [dict get $sinks $name]
  }
  if { [dict size $added] == 0 } {
    break
  }
  detailed_placement
  refresh_timing
  dict for {name change} $added {
    lassign $change early count
    set gain [expr {($early - ($target - [mean_arrival [dict get $sinks $name]])) / $count}]
    dict set steps $name [expr {max($gain, 5.0)}]
  }
}
set padded 0
dict for {name chain} $pads {
  incr padded [llength $chain]
}
utl::info FLW 952 [format "Padded the early trees with %d buffers to a mean of %.1f ps." $padded $target]

# Find the registers whose outputs reach a memory, through buffers and inverters
proc input_registers { inst } {
  set registers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend registers [$source findITerm CLK]
        break
      }
      if { ![regexp {^(INV|BUF|HB)} $master] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

# Hang each memory clock pin on the tree net whose arrival lies nearest to its input registers' mean less the advance.
# The memories need more hold than a wrapper register's clock-to-output gives, and an early clock gives it.
set advance $::env(CQM_MEMORY_CLOCK_ADVANCE)
foreach iterm $::memory_clock_pins {
  set inst [$iterm getInst]
  set registers [input_registers $inst]
  if { $registers eq {} } {
    utl::error FLW 950 "No input registers found for [$inst getName]."
  }
  set aim [expr {[mean_arrival $registers] - $advance}]
  set best NULL
  set best_error 1e9
  foreach register $registers {
    set net [$register getNet]
    while { [llength [$net getBTerms]] == 0 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set error [expr {abs([arrival $driver] - $aim)}]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
      set source [$driver getInst]
      if { ![is_tree_cell $source] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  $iterm connect $best
}
refresh_timing

# Report the memory clock advance
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $report "Memory clock pins against their input registers (ps)"
puts $report [format "%-44s %-5s %8s %8s %8s" memory pin clock registers advance]
foreach iterm $::memory_clock_pins {
  set inst [$iterm getInst]
  set registers [input_registers $inst]
  set pin_arrival [arrival $iterm]
  set register_arrival [mean_arrival $registers]
  puts $report [format "%-44s %-5s %8.1f %8.1f %8.1f" [$inst getName] [[$iterm getMTerm] getName] \
    $pin_arrival $register_arrival [expr {$register_arrival - $pin_arrival}]]
}

# Report each tree's insertion delay and the gates' depth
puts $report "\nTrees by branch, late arrival at the slow corner (ps)"
puts $report [format "%-56s %6s %6s %8s %8s %8s %5s" branch sinks pads min mean max depth]
set clocks [dict create clk {} axi_clk {}]
dict for {name net} $trees {
  set arrivals {}
  foreach iterm [dict get $sinks $name] {
    lappend arrivals [arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  if { $name eq "axi_clk" } {
    set depth 0
  } elseif { $name eq "free" } {
    set depth [clock_depth [[[driver_of $net] getInst] findITerm A]]
  } else {
    set depth [clock_depth [[$block findInst $name] findITerm CLK]]
  }
  set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
  puts $report [format "%-56s %6d %6d %8.1f %8.1f %8.1f %5d" $name [llength $arrivals] $count [lindex $arrivals 0] \
    [mean_arrival [dict get $sinks $name]] [lindex $arrivals end] $depth]
  dict lappend clocks [expr {$name eq "axi_clk" ? "axi_clk" : "clk"}] {*}$arrivals
}
puts $report "\nInsertion delay by clock (ps)"
dict for {clock arrivals} $clocks {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts $report [format "%-8s sinks %6d  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f" $clock [llength $arrivals] \
    [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_clock.rpt]

# Time against the built tree
set ::clock_tree_built 1
source $::env(CQM_SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_skew

# Free the scan enable, so that hold is repaired on the shift paths too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
