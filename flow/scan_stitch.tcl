# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(CQM_SCAN_CHAINS)

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Sort the scan flops by clock, the larger domain first
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set port [clock_port [$inst findITerm CLK]]
    if { $port eq "" } {
      utl::error FLW 930 "Scan flop [$inst getName] has no clock from a port."
    }
    dict lappend domains $port $inst
  }
}
set order {}
dict for {port flops} $domains {
  lappend order [list $port [llength $flops]]
}
set order [lsort -integer -decreasing -index 1 $order]
dict for {port flops} $domains {
  utl::info FLW 931 "[llength $flops] scan flops on $port."
}

# List every flop domain by domain, each domain from west to east
set sequence {}
foreach entry $order {
  set port [lindex $entry 0]
  set placed {}
  foreach inst [dict get $domains $port] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y $port]
  }
  lappend sequence {*}[lsort -integer -index 1 $placed]
}

# Return the net on an output pin, creating one if the pin is open
proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Cut the list into equal chains, each domain's part running north in its west half and back south
set total [llength $sequence]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
  set segments [dict create]
  foreach entry $members {
    dict lappend segments [lindex $entry 3] $entry
  }
  set path {}
  dict for {port segment} $segments {
    set half [expr {([llength $segment] + 1) / 2}]
    lappend path {*}[lsort -integer -index 2 [lrange $segment 0 [expr {$half - 1}]]]
    lappend path {*}[lsort -integer -decreasing -index 2 [lrange $segment $half end]]
  }

  # Join scan_in, the flops and scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 932 "Chain $chain has no scan_in or scan_out port."
  }
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set previous_flop NULL
  set previous_port ""
  foreach entry $path {
    lassign $entry inst x y port

    # Add a lockup latch where the chain passes to another clock
    if { $previous_flop ne "NULL" && $port ne $previous_port } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]

      # Join the latch to the supply nets itself, because the grid's connections were made before it existed
      foreach supply {VDD VSS} {
        set supply_pin [$latch findITerm $supply]
        $supply_pin connect [$block findNet $supply]
        $supply_pin setSpecial
      }
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $block $latch Q]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    set previous_flop $inst
    set previous_port $port
  }
  if { [$scan_out getNet] ne "NULL" } {
    utl::error FLW 933 "scan_out\[$chain\] is still driven."
  }
  $scan_out connect $previous
  utl::info FLW 934 "Chain $chain: $length flops."
}
utl::info FLW 935 "Stitched $total flops into $chains chains with $lockups lockup latches."

# Buffer the input ports that the placer's port buffering left on logic
source [file join [file dirname [info script]] port_buffers.tcl]
