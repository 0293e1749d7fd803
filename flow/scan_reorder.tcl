# Scan chain order by clock leaf

set block [ord::get_db_block]

# Return the next element of a chain below a net, through buffers that repair may have added: {instance net}
proc chain_next { net } {
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") } {
        return [list $inst $net]
      }
      if { [string match BUF* $master] && $pin eq "A" } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Return the pin where a chain can be joined to its output port: walk back from the port through buffers that
# serve the port alone. A buffer that repair added on a flop's output may also drive logic, and rewiring its input
# would change the function, so the walk stops below it.
proc port_feed { net bterm } {
  set pin $bterm
  set pin_net [$bterm getNet]
  while { $pin_net ne $net } {
    set driver NULL
    set shared 0
    foreach iterm [$pin_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { $iterm ne $pin } {
        set shared 1
      }
    }
    foreach other [$pin_net getBTerms] {
      if { $other ne $pin } {
        set shared 1
      }
    }
    if { $shared || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set pin_net [$pin getNet]
  }
  if { ![reaches $net $pin_net] } {
    return NULL
  }
  return $pin
}

# Tell whether a net leads to another through buffers
proc reaches { net target } {
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending net]
    if { $net eq $target } {
      return 1
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

proc chain_output { inst } {
  return [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
}

proc leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set chains 0
set changes_before 0
set changes_after 0
while { [set scan_in [$block findBTerm "scan_in\[$chains\]"]] ne "NULL" } {
  set scan_out [$block findBTerm "scan_out\[$chains\]"]

  # Trace the chain from its input port and cut it at the lockup latches
  set segments {}
  set feeds {}
  set latches {}
  set segment {}
  set net [$scan_in getNet]
  while { [set next [chain_next $net]] ne "NULL" } {
    lassign $next inst feed
    if { $segment eq {} } {
      lappend feeds $feed
    }
    if { [string match DLL* [[$inst getMaster] getName]] } {
      lappend segments $segment
      lappend latches $inst
      set segment {}
    } else {
      lappend segment $inst
    }
    set net [chain_output $inst]
  }
  lappend segments $segment
  set end [port_feed $net $scan_out]
  if { $end eq "NULL" } {
    utl::error FLW 960 "Chain $chains does not end on scan_out\[$chains\]."
  }

  # Order each segment leaf by leaf from west to east, up and down in turn within a leaf
  set ordered {}
  foreach segment $segments {
    incr changes_before [leaf_changes $segment]
    set leaves [dict create]
    foreach inst $segment {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf flops} $leaves {
      set x 0.0
      set members {}
      foreach inst $flops {
        lassign [$inst getLocation] flop_x flop_y
        set x [expr {$x + $flop_x / double([llength $flops])}]
        lappend members [list $inst $flop_y]
      }
      lappend groups [list $x $members]
    }
    set sequence {}
    set upward 1
    foreach group [lsort -real -index 0 $groups] {
      foreach member [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] [lindex $group 1]] {
        lappend sequence [lindex $member 0]
      }
      set upward [expr {!$upward}]
    }
    incr changes_after [leaf_changes $sequence]
    lappend ordered $sequence
  }

  # Join the flops in the new order, each segment from the net that fed it, then the latches and the output
  foreach sequence $ordered feed $feeds latch [concat $latches [list NULL]] {
    set previous $feed
    foreach inst $sequence {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [chain_output $inst]
    }
    if { $latch ne "NULL" } {
      set last [lindex $sequence end]
      foreach {pin net} [list D $previous CLK [[$last findITerm CLK] getNet]] {
        [$latch findITerm $pin] disconnect
        [$latch findITerm $pin] connect $net
      }
      $latch setLocation {*}[$last getLocation]
    }
  }
  if { [$end getNet] ne $previous } {
    $end disconnect
    $end connect $previous
  }
  incr chains
}

# Remove the buffers that the new order left without loads
set removed 0
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
detailed_placement
utl::info FLW 961 "Reordered $chains scan chains: $changes_before changes of clock leaf before, $changes_after after,\
  $removed idle buffers removed."
