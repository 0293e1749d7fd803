# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$root/build/cqm/flow/results/asap7/cqm/base/3_place.odb.def"}]
set failures 0

proc fail { message } {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "check_floorplan: ok   $message"
}

# Read the flow settings
if { ![file readable $config_file] } {
  puts "check_floorplan: FAIL cannot read $config_file"
  exit 1
}
set settings [dict create]
set channel [open $config_file]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
puts "check_floorplan: settings from $config_file"

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "$name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

# Check the settings against the targets
foreach {name expected} {CORE_UTILIZATION 46 CORE_ASPECT_RATIO 0.625 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 CQM_SCAN_CHAINS 16} {
  set value [setting $name]
  if { $value eq $expected } {
    pass "$name = $value"
  } else {
    fail "$name = $value, target $expected"
  }
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if { ![string is double -strict $halo_x] || ![string is double -strict $halo_y] || $halo_x < 1.0 || $halo_y < 1.0 } {
  fail "macro halo $halo_x x $halo_y um, at least 1 um each way"
  set halo_x 1.0
  set halo_y 1.0
}

# Read the placed design
if { ![file readable $def_file] } {
  puts "check_floorplan: FAIL cannot read $def_file"
  exit 1
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $def_file
puts "check_floorplan: design from $def_file"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Check the core outline and utilization
set aspect [expr {$core_width / $core_height}]
if { abs($aspect - 1.6) <= 0.02 } {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
} else {
  fail [format "core aspect %.3f, target 1.6" $aspect]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Taps, scan and repair add to the 46% start; above 60% the block is unlikely to route.
if { $utilization >= 46.0 && $utilization <= 60.0 } {
  pass [format "utilization %.1f%%, from 46%% at the start" $utilization]
} else {
  fail [format "utilization %.1f%%, expected 46 to 60%%" $utilization]
}
set slvt_share [expr {100.0 * $slvt_cells / max($cells, 1)}]
if { $slvt_share <= 32.0 } {
  pass [format "SLVT %d of %d cells, %.1f%%" $slvt_cells $cells $slvt_share]
} else {
  fail [format "SLVT %d of %d cells, %.1f%% over 32%%" $slvt_cells $cells $slvt_share]
}

# Check the macros: count, orientation, rows flush with the core and faced pairs
if { [llength $macros] == 12 } {
  pass "12 macros"
} else {
  fail "[llength $macros] macros, expected 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    fail "$name is [$inst getOrient], only R0 and MY keep the pins in reach"
  }
  if { abs([$box yMin] - [$core yMin]) > 0.1 * $dbu && abs([$core yMax] - [$box yMax]) > 0.1 * $dbu } {
    fail "$name is flush with neither the south nor the north core edge"
  }
  if { [$inst getOrient] eq "MY" } {
    set partner_found 0
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] \
             && abs(([$other_box xMin] - [$box xMax]) / $dbu - 14.0) < 0.1 } {
        set partner_found 1
      }
    }
    if { !$partner_found } {
      fail "$name has no R0 partner across a 14 um channel"
    }
  }
}

# Check the halos: no cell within the keep-out around a macro
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x * $dbu}]
  set ly [expr {[$box yMin] - $halo_y * $dbu}]
  set ux [expr {[$box xMax] + $halo_x * $dbu}]
  set uy [expr {[$box yMax] + $halo_y * $dbu}]
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if { ![[$cell getMaster] isBlock] && [$cell_box xMax] > $lx && [$cell_box xMin] < $ux \
           && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy } {
      incr intruders
    }
  }
}
if { $intruders == 0 } {
  pass "no cell in the macro halos of $halo_x x $halo_y um"
} else {
  fail "$intruders cells in the macro halos"
}

# Check the pin sides
set middle_lx [expr {[$core xMin] + 0.3 * [$core dx]}]
set middle_ux [expr {[$core xMax] - 0.3 * [$core dx]}]
set sides {
  west  {enq_* cpl_*}
  east  {tx_* crd_return* hold_req*}
  north {tod_ns* free_* axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}
  south {clk axi_clk rst_n axi_rst_n scan_*}
}
set die [$block getDieArea]
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  incr signal_ports
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    fail "$name is not placed"
    incr misplaced
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$pin_box xCenter]
  set side [expr {[$pin_box xMin] <= [$die xMin] ? "west" : [$pin_box xMax] >= [$die xMax] ? "east" \
                : [$pin_box yMin] <= [$die yMin] ? "south" : "north"}]
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { $expected eq "" && [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  if { $side ne $expected } {
    fail "$name on the $side edge, expected $expected"
    incr misplaced
  } elseif { [lsearch -exact {clk axi_clk rst_n axi_rst_n} $name] >= 0 && ($x < $middle_lx || $x > $middle_ux) } {
    fail "$name is not in the middle of the south edge"
    incr misplaced
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if { ($side eq "north" || $side eq "south") && $x > [$box xMin] && $x < [$box xMax] \
           && (($side eq "north" && [$box yMax] == [$core yMax]) || ($side eq "south" && [$box yMin] == [$core yMin])) } {
      fail "$name lies over [$inst getName]"
      incr misplaced
    }
  }
}
if { $misplaced == 0 } {
  pass "$signal_ports ports on their edges and in their windows"
}

# Check that nothing is drawn above the top routing layer
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
if { $high_shapes == 0 } {
  pass "no supply strap or pin above M7"
} else {
  fail "$high_shapes shapes above M7"
}

# Trace each scan chain back from scan_out to scan_in
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set step [dict create SDFH:QN SI DLL:Q D BUF:Y A HB:Y A]
set lengths {}
set traced 0
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" } {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$scan_out getNet]
  set length 0
  while { $net ne "NULL" && $net ne [$scan_in getNet] } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set net NULL
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set family ""
      regexp {^(SDFH|DLL|BUF|HB)} [[$inst getMaster] getName] -> family
      set key "$family:[[$driver getMTerm] getName]"
      if { [dict exists $step $key] } {
        set net [[$inst findITerm [dict get $step $key]] getNet]
        if { $family eq "SDFH" } {
          incr length
        }
      }
    }
  }
  if { $net eq "NULL" } {
    fail "chain $chain breaks after $length flops"
    continue
  }
  lappend lengths $length
  incr traced $length
}
if { [llength $lengths] == 16 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 } {
  pass "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
} elseif { [llength $lengths] == 16 } {
  fail "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops are not balanced"
}
if { $traced == $scan_flops && $scan_flops > 0 } {
  pass "every one of $scan_flops scan flops is on a chain"
} else {
  fail "$traced of $scan_flops scan flops are on a chain"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
