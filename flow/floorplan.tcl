# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
utl::info FLW 901 [format "Core %.2f x %.2f um at (%.2f %.2f)" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]

# Find the memories by master and bank number
set memories [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {(desc_store|next_ptr|calendar|gcl)\D*(\d+)} [$inst getName] -> store bank] } {
    utl::error FLW 902 "Macro [$inst getName] belongs to no known store."
  }
  dict set memories $store $bank $inst
}
foreach {store count} {desc_store 4 next_ptr 2 calendar 4 gcl 2} {
  if { ![dict exists $memories $store] || [dict size [dict get $memories $store]] != $count } {
    utl::error FLW 903 "Expected $count macros of $store."
  }
}

# Pairs face each other across a channel, the west one mirrored so that both pin edges meet there.
# The router breaks end-of-line spacing at the pins of a mirrored register file, so that pair stays unmirrored,
# with the west pins facing the scan window.
set channel 14.0
proc place_pair { memories store first x y channel } {
  set west [dict get $memories $store $first]
  set east [dict get $memories $store [expr {$first + 1}]]
  set width [expr {[[$west getMaster] getWidth] / double([[$west getBlock] getDbUnitsPerMicron])}]
  set orientation [expr {$store eq "next_ptr" ? "R0" : "MY"}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation $orientation
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
  }
  return [expr {[[$east getBBox] xMax] / double([[$east getBlock] getDbUnitsPerMicron])}]
}

set ram_width [expr {[[[dict get $memories desc_store 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[dict get $memories desc_store 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $ram_width + $channel}]

# Place the south row, next pointers west and gate control lists flush east
set scan_window 12.0
set x [place_pair $memories next_ptr 0 [expr {$core_lx + $scan_window}] $core_ly $channel]
set south_window_lx [place_pair $memories desc_store 0 $x $core_ly $channel]
set gcl_x [expr {$core_ux - $pair_width}]
place_pair $memories gcl 0 $gcl_x $core_ly $channel
set south_window_ux [expr {$gcl_x - $pair_width}]
place_pair $memories desc_store 2 $south_window_ux $core_ly $channel
utl::info FLW 904 [format "Clock and reset window %.2f to %.2f um" $south_window_lx $south_window_ux]

# Place the north row, calendars toward the west
set free_window 14.0
# Aim one track low, since place_macro rounds up to put the pins on the 48 nm M4 tracks.
set north_y [expr {$core_uy - $ram_height - 0.048}]
set x [place_pair $memories calendar 0 [expr {$core_lx + $free_window}] $north_y $channel]
set calendar_ux [place_pair $memories calendar 2 $x $north_y $channel]

# Report the macro positions and check them against the core
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 909 "Macro [$inst getName] lies outside the core."
  }
  utl::info FLW 905 [format "%-40s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Spread a group of ports evenly along one edge, in bit order
proc place_port_group { patterns edge from to } {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names eq {} } {
    utl::error FLW 906 "No port matches $patterns."
  }
  set names [lsort -dictionary $names]
  set step [expr {($to - $from) / double([llength $names])}]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west { set layer M4; set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size {0.3 0.024} }
      east { set layer M4; set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.3 0.024} }
      south { set layer M5; set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size {0.024 0.3} }
      north { set layer M5; set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  utl::info FLW 907 [format "%3d ports %-30s %-5s %.2f to %.2f um" [llength $names] [lindex $patterns 0] $edge $from $to]
}

# Place enqueue and completion on the west edge, between the macro rows
set west_middle [expr {($core_ly + $core_uy) / 2.0}]
place_port_group {enq_*} west [expr {$west_middle - 30.0}] [expr {$west_middle + 8.0}]
place_port_group {cpl_*} west [expr {$west_middle + 10.0}] [expr {$west_middle + 30.0}]

# Place transmit, credits and preemption hold on the east edge
set east_low [expr {$core_ly + $ram_height + 6.0}]
place_port_group {tx_*} east $east_low [expr {$east_low + 44.0}]
place_port_group {crd_return*} east [expr {$east_low + 46.0}] [expr {$east_low + 56.0}]
place_port_group {hold_req*} east [expr {$east_low + 58.0}] [expr {$east_low + 68.0}]

# Place buffer free, time of day and AXI4-Lite in the north windows
place_port_group {free_*} north [expr {$core_lx + 1.0}] [expr {$core_lx + $free_window - 1.0}]
set tod_lx [expr {max($calendar_ux + 4.0, $middle - 12.0)}]
place_port_group {tod_ns*} north $tod_lx [expr {$tod_lx + 25.0}]
place_port_group {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*} north [expr {$core_ux - 48.0}] [expr {$core_ux - 2.0}]

# Place clocks and resets in the middle of the south window, scan at the west end of the edge
set clock_x [expr {($south_window_lx + $south_window_ux) / 2.0}]
place_port_group {clk rst_n} south [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}]
place_port_group {axi_clk axi_rst_n} south [expr {$clock_x + 3.0}] [expr {$clock_x + 7.0}]
place_port_group {scan_*} south [expr {$core_lx + 0.5}] [expr {$core_lx + $scan_window - 0.5}]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 908 "Port [$bterm getName] has no place."
  }
}
