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

# List the register and gate clock pins below a net, through buffers and inverters, without the memories and
# without the register branches beside a gate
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
      if { [[$inst getMaster] isBlock] || [lsearch -exact [dict values $::clock_branch_cells] [$inst getName]] >= 0 } {
        continue
      }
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

# Name the clock port above a pin
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set inst [[driver_of $net] getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc refresh_timing {} {
  estimate_parasitics -placement
}

# Insert buffers right after a net's driver. They go beside a port, whose driving cell is weak, and elsewhere at the
# mean place of the net's loads.
proc add_pads { net count } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  set location [list [expr {$x / $loads / $dbu}] [expr {$y / $loads / $dbu}]]
  if { [llength [$net getBTerms]] > 0 } {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {max([$box yCenter], [$core yMin]) / double($dbu) + 1.0}]]
  }
  set names {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(CQM_CLOCK_PAD_CELL) \
      -buffer_name clk_pad -net_name clk_pad -location $location]
    lappend names [expr {[catch { $buffer getName } name] ? [get_name $buffer] : $name}]
  }
  return $names
}

# Take a buffer out and join its loads to its input net
proc remove_pad { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Pad or unpad each entry {driver sinks aim} until the mean arrival of its sinks lies within half a buffer of its aim.
# The first round measures the delay of one buffer on each net. Returns the buffers of each entry.
proc even_out { entries } {
  set pads [dict create]
  set steps [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set changes [dict create]
    dict for {name entry} $entries {
      lassign $entry driver sinks aim
      set error [expr {[mean_arrival $sinks] - $aim}]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 30.0}]
      set count 0
      if { $error < -$step / 2.0 } {
        set count [expr {$round == 0 ? 1 : max(1, int(round(-$error / $step)))}]
        dict lappend pads $name {*}[add_pads [$driver getNet] $count]
      } elseif { $error > $step / 2.0 && [dict exists $pads $name] && [dict get $pads $name] ne {} } {
        set count -1
        remove_pad [lindex [dict get $pads $name] end]
        dict set pads $name [lrange [dict get $pads $name] 0 end-1]
      }
      if { $count != 0 } {
        dict set changes $name [list $error $count]
      }
    }
    if { [dict size $changes] == 0 } {
      break
    }
    detailed_placement
    refresh_timing
    dict for {name change} $changes {
      lassign $change error count
      lassign [dict get $entries $name] driver sinks aim
      set gain [expr {([mean_arrival $sinks] - $aim - $error) / $count}]
      dict set steps $name [expr {max($gain, 5.0)}]
    }
  }
  return $pads
}

# Reorder the scan chains along the leaves of the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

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

# Find the net that fed a memory clock pin before the tree: the ungated branch, or the output of its gate
set free_driver [[$block findInst [lindex $::clock_root_cells 1]] findITerm Y]
proc source_net { gate } {
  set block [ord::get_db_block]
  if { $gate eq "" } {
    return [[[$block findInst [lindex $::clock_root_cells 1]] findITerm Y] getNet]
  }
  return [[[$block findInst $gate] findITerm GCLK] getNet]
}

# Tell whether a net lies below another through buffers and inverters
proc below { net source } {
  while { $net ne $source } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_tree_cell [$driver getInst]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Find the leaf net of a source's own tree whose driver lies nearest a box
proc nearest_leaf { box source } {
  set best NULL
  set best_distance 0
  foreach iterm [tree_sinks $source] {
    set driver [driver_of [$iterm getNet]]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Clock each memory pin through a buffer of its own below the gate that clocked the memory in the netlist. Where
# the leaf that clocks most of its input registers lies in that gate's own tree, the buffer is fed from two levels
# above it, as on the ungated branch. Where those registers sit behind lower gates, it is fed from the leaf of the
# gate's tree nearest the memory, and padded later. The memories need more hold than a register's clock-to-output
# gives, so each is clocked ahead of its input registers by the advance.
set advance $::env(CQM_MEMORY_CLOCK_ADVANCE)
set memories [dict create]
foreach iterm $::memory_clock_pins {
  set inst [$iterm getInst]
  set registers [input_registers $inst]
  if { $registers eq {} } {
    utl::error FLW 950 "No input registers found for [$inst getName]."
  }
  set leaves [dict create]
  foreach register $registers {
    dict incr leaves [[$register getNet] getName]
  }
  set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set source [source_net [dict get $::memory_clock_gates "[$inst getName]/[[$iterm getMTerm] getName]"]]
  if { [below $net $source] } {
    for {set level 0} {$level < 2 && $net ne $source} {incr level} {
      set driver [[driver_of $net] getInst]
      if { ![is_tree_cell $driver] } {
        utl::error FLW 951 "The clock above [$inst getName]'s input registers comes from no buffer."
      }
      set net [[$driver findITerm A] getNet]
    }
  } else {
    set net [nearest_leaf [$iterm getBBox] $source]
  }
  set name "clk_memory_[dict size $memories]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CQM_MEMORY_CLOCK_CELLS) 0]] $name]
  set box [$iterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  [$buffer findITerm A] connect $net
  dict set memories $name [list $iterm $registers]
}
detailed_placement

# List the registers below a net through buffers, branch buffers and gates, without the memories
proc subtree_registers { net } {
  set registers {}
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [is_tree_cell $inst] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

# Size down the tree buffers that run in idle: on the ungated branch, on axi_clk and below the busiest unit gates.
# The tree builder sizes every leaf for a slew well under the limit, and these buffers draw power on every edge.
# Each takes the smallest cell that keeps the slew at its loads within CQM_RUNNING_TREE_SLEW, leaves first.
proc running_tree_cells { net } {
  set cells {}
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![is_tree_cell $inst] } {
        continue
      }
      if { [string match clkbuf* [$inst getName]] } {
        set cells [linsert $cells 0 $inst]
      }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $cells
}

proc load_slew { inst } {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr {max($worst, [get_property [clock_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

refresh_timing
set slew_limit $::env(CQM_RUNNING_TREE_SLEW)
set running_nets [list [[$free_driver getNet] getName] [[[$block findBTerm axi_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    foreach pattern $::env(CQM_BUSY_GATES) {
      if { [string match $pattern [$inst getName]] } {
        lappend running_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
}
set sizes {}
foreach cell $::env(CQM_RUNNING_TREE_CELLS) {
  lappend sizes [[ord::get_db] findMaster $cell]
}
set running_cells {}
foreach name $running_nets {
  lappend running_cells {*}[running_tree_cells [$block findNet $name]]
}
set resized 0
foreach inst $running_cells {
  set original [$inst getMaster]
  if { [lsearch -exact $sizes $original] < 0 } {
    continue
  }
  foreach master $sizes {
    if { $master eq $original } {
      break
    }
    $inst swapMaster $master
    if { [load_slew $inst] <= $slew_limit } {
      incr resized
      break
    }
    $inst swapMaster $original
  }
}

# Size up again where a smaller driver above pushed a slew over the limit
for {set round 0} {$round < 3} {incr round} {
  set raised 0
  foreach inst $running_cells {
    if { [load_slew $inst] <= $slew_limit } {
      continue
    }
    set index [lsearch -exact $sizes [$inst getMaster]]
    if { $index >= 0 && $index < [llength $sizes] - 1 } {
      $inst swapMaster [lindex $sizes [expr {$index + 1}]]
      incr raised
    }
  }
  if { $raised == 0 } {
    break
  }
}
set worst 0.0
foreach inst $running_cells {
  set worst [expr {max($worst, [load_slew $inst])}]
}
detailed_placement
utl::info FLW 957 [format "Sized down %d of %d tree buffers that run in idle; worst slew at their loads %.1f ps." \
  $resized [llength $running_cells] $worst]

# Give the leaf nets of those trees the double-spacing rule that the tree builder gives the nets above them, which
# lowers the coupling to neighbouring wires that every edge charges. The builder leaves leaf nets without it.
set spacing_rule NULL
set ruled_nets {}
foreach name $running_nets {
  lappend ruled_nets [$block findNet $name]
}
foreach inst $running_cells {
  lappend ruled_nets [[$inst findITerm Y] getNet]
}
foreach net $ruled_nets {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    set spacing_rule $rule
    break
  }
}
if { $spacing_rule eq "NULL" } {
  utl::error FLW 958 "No spacing rule on the nets of the trees that run in idle."
}
set spaced 0
foreach inst $running_cells {
  set net [[$inst findITerm Y] getNet]
  if { [$net getNonDefaultRule] eq "NULL" } {
    $net setNonDefaultRule $spacing_rule
    incr spaced
  }
}
utl::info FLW 959 "Gave [$spacing_rule getName] to $spaced leaf nets of the trees that run in idle."

# Align the top branches first: the ungated branch, each gate on a clock port with all that lies below it, and
# axi_clk. Each is padded right after its gate or pin to the latest one's mean.
set tops [dict create free $free_driver axi_clk [$block findBTerm axi_clk]]
foreach iterm [[[[$block findInst [lindex $::clock_root_cells 0]] findITerm Y] getNet] getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    dict set tops [[$iterm getInst] getName] [[$iterm getInst] findITerm GCLK]
  }
}
refresh_timing
set top_sinks [dict create]
set target 0.0
dict for {name driver} $tops {
  dict set top_sinks $name [subtree_registers [$driver getNet]]
  set mean [mean_arrival [dict get $top_sinks $name]]
  if { $mean > $target } {
    set target $mean
    set latest $name
  }
}
utl::info FLW 955 [format "Latest top branch %s at a mean of %.1f ps." $latest $target]
set entries [dict create]
dict for {name driver} $tops {
  dict set entries $name [list $driver [dict get $top_sinks $name] $target]
}
set top_pads [even_out $entries]

# Then pad each group of registers that shares a gate, a branch buffer or a pin, right after it. A group that
# stays late is left as it is, and the aim is the mean below which nine tenths of the registers lie, so that a few
# late groups do not raise every other one.
set trees [dict create free $free_driver]
if { [dict exists $::clock_branch_cells free] } {
  dict set trees free [[$block findInst [dict get $::clock_branch_cells free]] findITerm Y]
}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $::clock_branch_cells $name] } {
    dict set trees $name [[$block findInst [dict get $::clock_branch_cells $name]] findITerm Y]
  } else {
    dict set trees $name [$inst findITerm GCLK]
  }
}
if { [dict exists $::clock_branch_cells axi_clk] } {
  dict set trees axi_clk [[$block findInst [dict get $::clock_branch_cells axi_clk]] findITerm Y]
} else {
  dict set trees axi_clk [$block findBTerm axi_clk]
}
set sinks [dict create]
set weighted {}
set total 0
dict for {name driver} $trees {
  set registers {}
  foreach iterm [tree_sinks [$driver getNet]] {
    if { ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  if { $registers eq {} } {
    dict unset trees $name
    continue
  }
  dict set sinks $name $registers
  lappend weighted [list [mean_arrival $registers] [llength $registers]]
  incr total [llength $registers]
}
set count 0
foreach pair [lsort -real -index 0 $weighted] {
  lassign $pair mean registers
  incr count $registers
  if { $count >= 0.9 * $total } {
    break
  }
}
set aim [expr {max($target, $mean)}]
set entries [dict create]
dict for {name driver} $trees {
  dict set entries $name [list $driver [dict get $sinks $name] $aim]
}
set pads [even_out $entries]
set padded 0
dict for {name names} [dict merge $top_pads $pads] {
  incr padded [llength $names]
}
set late 0
dict for {name driver} $trees {
  if { [mean_arrival [dict get $sinks $name]] > $aim + 15.0 } {
    incr late [llength [dict get $sinks $name]]
  }
}
utl::info FLW 952 [format "Padded %d top branches and %d groups with %d buffers to a mean of %.1f ps; %d registers lie\
  more than 15 ps above it." [dict size $top_pads] [dict size $pads] $padded $aim $late]

# Pad the memory buffers that hang above lower gates to their advance
set entries [dict create]
dict for {name memory} $memories {
  lassign $memory iterm registers
  dict set entries $name [list [[$block findInst $name] findITerm Y] [list $iterm] [expr {[mean_arrival $registers] - $advance}]]
}
set memory_pads [even_out $entries]
set padded 0
dict for {name names} $memory_pads {
  incr padded [llength $names]
}
utl::info FLW 956 "Padded [dict size $memory_pads] memory clocks with $padded buffers."

# Try each buffer size on every memory at once and keep the one nearest the advance
set choices [dict create]
foreach cell $::env(CQM_MEMORY_CLOCK_CELLS) {
  set master [[ord::get_db] findMaster $cell]
  dict for {name memory} $memories {
    [$block findInst $name] swapMaster $master
  }
  refresh_timing
  dict for {name memory} $memories {
    lassign $memory iterm registers
    set error [expr {abs([mean_arrival $registers] - [arrival $iterm] - $advance)}]
    if { ![dict exists $choices $name] || $error < [lindex [dict get $choices $name] 1] } {
      dict set choices $name [list $master $error]
    }
  }
}
dict for {name choice} $choices {
  [$block findInst $name] swapMaster [lindex $choice 0]
}
detailed_placement
refresh_timing

# Report the memory clock advance
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
puts $report "Memory clock pins against their input registers (ps)"
puts $report [format "%-44s %-5s %8s %8s %8s" memory pin clock registers advance]
foreach iterm $::memory_clock_pins {
  set inst [$iterm getInst]
  set pin_arrival [arrival $iterm]
  set register_arrival [mean_arrival [input_registers $inst]]
  puts $report [format "%-44s %-5s %8.1f %8.1f %8.1f" [$inst getName] [[$iterm getMTerm] getName] \
    $pin_arrival $register_arrival [expr {$register_arrival - $pin_arrival}]]
}

# Report the top branches
puts $report "\nTop branches, late arrival at the slow corner (ps)"
puts $report [format "%-56s %6s %6s %8s" branch sinks pads mean]
dict for {name driver} $tops {
  set count [expr {[dict exists $top_pads $name] ? [llength [dict get $top_pads $name]] : 0}]
  puts $report [format "%-56s %6d %6d %8.1f" $name [llength [dict get $top_sinks $name]] $count \
    [mean_arrival [dict get $top_sinks $name]]]
}

# Report each tree's insertion delay and the gates' depth
puts $report "\nTrees by branch, late arrival at the slow corner (ps)"
puts $report [format "%-56s %6s %6s %8s %8s %8s %8s %5s" branch sinks pads gate min mean max depth]
set clocks [dict create clk {} axi_clk {}]
dict for {name driver} $trees {
  set arrivals {}
  foreach iterm [dict get $sinks $name] {
    lappend arrivals [arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  set gate_arrival -
  if { $name eq "axi_clk" } {
    set depth 0
  } elseif { $name eq "free" } {
    set depth [clock_depth [[$block findInst [lindex $::clock_root_cells 1]] findITerm A]]
  } else {
    set depth [clock_depth [[$block findInst $name] findITerm CLK]]
    set gate_arrival [format %.1f [arrival [[$block findInst $name] findITerm CLK]]]
  }
  set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
  puts $report [format "%-56s %6d %6d %8s %8.1f %8.1f %8.1f %5d" $name [llength $arrivals] $count $gate_arrival \
    [lindex $arrivals 0] [mean_arrival [dict get $sinks $name]] [lindex $arrivals end] $depth]
  dict lappend clocks [clock_port [lindex [dict get $sinks $name] 0]] {*}$arrivals
}

# Report the gates' own clock arrival by depth, since a gate's enable path loses the insertion delay below it
puts $report "\nClock gates by depth, late arrival at the gate's clock pin (ps)"
set levels [dict create]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict lappend levels [clock_depth [$inst findITerm CLK]] [arrival [$inst findITerm CLK]]
  }
}
foreach depth [lsort -integer [dict keys $levels]] {
  set arrivals [lsort -real [dict get $levels $depth]]
  puts $report [format "depth %2d  gates %4d  min %7.1f  mean %7.1f  max %7.1f" $depth [llength $arrivals] \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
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
report_checks -path_delay min -format full_clock_expanded

# Count the hold misses by register pin before repair
set misses [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked] } {
      set slack [get_property [clock_pin $iterm] slack_min]
      if { $slack ne "" && $slack < 0 } {
        dict incr misses [[$iterm getMTerm] getName]
      }
    }
  }
}
utl::info FLW 953 "Hold misses before repair by pin: $misses"

# Keep the buffer at each port, which the repair would otherwise fold into the logic behind it
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] eq "NULL" || [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 954 "Kept $kept port buffers."

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
