# Placed design check

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_DEF FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "check_place: FAIL $name is not set"
    exit 1
  }
}
set def_file $::env(CHECK_DEF)
set sdc_file $root/constraints/cqm_func.sdc
foreach file [list $def_file $sdc_file] {
  if { ![file readable $file] } {
    puts "check_place: FAIL cannot read $file"
    exit 1
  }
}
set failures 0

proc fail { message } {
  puts "check_place: FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "check_place: ok   $message"
}

# Print up to five names of a list
proc first_names { names } {
  set shown [join [lrange $names 0 4] ", "]
  if { [llength $names] > 5 } {
    append shown ", ..."
  }
  return $shown
}

# Read the cells, the macros and the slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $platform_dir/lef/$lef
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    if { [llength $matches] != 1 } {
      puts "check_place: FAIL no single slow $family $vt library"
      exit 1
    }
    lappend libraries {*}$matches
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# Read the placed design
read_def $def_file
puts "check_place: design from $def_file"
set block [ord::get_db_block]

# Note every object query that finds nothing while the constraints are read. A pattern list is tried
# pattern by pattern, so that one stale name beside good ones is still caught.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::${command}_unchecked
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [COMMAND_unchecked {*}$args]
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if { [lsearch -exact $options -of_objects] >= 0 || [lsearch -exact [lrange $options end end] -filter] >= 0
         || [llength $args] == 0 || [string match -* $patterns] } {
      if { [llength $found] == 0 } {
        lappend ::empty_queries "COMMAND $args"
      }
      return $found
    }
    foreach pattern $patterns {
      if { [llength [COMMAND_unchecked {*}$options -quiet [list $pattern]]] == 0 } {
        lappend ::empty_queries "COMMAND $pattern"
      }
    }
    return $found
  }]
}
read_sdc $sdc_file
puts "check_place: constraints from $sdc_file"

# Apply the faults of a test case
if { [info exists ::env(CHECK_EXTRA)] } {
  puts "check_place: adding $::env(CHECK_EXTRA)"
  source $::env(CHECK_EXTRA)
}

# Check that every query of the constraints found its objects
if { [llength $empty_queries] == 0 } {
  pass "every object query in the constraints matches"
} else {
  foreach query $empty_queries {
    fail "$query matches nothing"
  }
}

# Check that every endpoint is constrained
set endpoint_errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
if { [llength $endpoint_errors] == 0 } {
  pass "no unconstrained endpoint"
} else {
  foreach error $endpoint_errors {
    set message [string trimright [regsub {^Warning: } [lindex $error 0] ""] .]
    fail "$message: [first_names [lrange $error 1 end]]"
  }
}

# Check the macros: placed, not turned a quarter, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { ![$inst isPlaced] } {
    fail "$name is not placed"
    incr macro_faults
  }
  if { [lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0 } {
    fail "$name is turned to [$inst getOrient]"
    incr macro_faults
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "$name at ($x $y) is off the manufacturing grid"
    incr macro_faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
         || [$box yMax] > [$core yMax] } {
    fail "$name reaches outside the core"
    incr macro_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [string compare $name [$other getName]] < 0 && [$box xMin] < [$other_box xMax] \
           && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "$name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if { [llength $macros] == 0 } {
  fail "no macro in the design"
} elseif { $macro_faults == 0 } {
  pass "[llength $macros] macros placed, not turned a quarter, on the grid, inside the core and apart"
}

# Check the cells around them with the legalizer's own rules
if { [catch { check_placement } message] } {
  fail "cell placement is not legal: $message"
} else {
  pass "cell placement is legal"
}

# Check that every supply pin is on a supply net of its own kind
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open_pins] == 0 && $supply_pins > 0 } {
  pass "all $supply_pins supply pins are on VDD or VSS"
} else {
  fail "[llength $open_pins] of $supply_pins supply pins are not on a supply net: [first_names $open_pins]"
}

if { $failures > 0 } {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: PASS"
