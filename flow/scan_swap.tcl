# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "The netlist has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Replace a flop by a new instance of the same name, since swapMaster wants equal pin lists.
proc swap_to_scan { block inst scan_master scan_enable_net } {
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}

# Swap each rising-edge flop for its scan twin and join its enable
set swapped 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt] } {
    swap_to_scan $block $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $scan_enable_net
    incr swapped
  } elseif { [regexp {^DFFHQx4} $name] } {
    utl::error FLW 921 "[$inst getName] is a $name, which has no scan twin with Q."
  } elseif { [regexp {^(DFF|SDF)} $name] } {
    dict incr left_out $name
  }
}
utl::info FLW 922 "Swapped $swapped flops to scan flops."
dict for {name count} $left_out {
  utl::warn FLW 923 "$count flops of $name stay out of the scan chains."
}

# Drop the scan outputs' tie cells, and the buffers behind them, so that stitching can drive the ports.
proc remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    odb::dbNet_destroy $net
    if { $driver eq "NULL" } {
      return
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL" } {
    set net [$bterm getNet]
    $bterm disconnect
    remove_dead_drivers $net
  }
}

# Join the test enable of every clock gate to scan_en, so that every gate is open in shift. Synthesis ties
# the test enable of the gates it infers low.
set joined 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq $scan_enable_net } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  if { $net ne "NULL" } {
    remove_dead_drivers $net
  }
  incr joined
}
utl::info FLW 924 "Joined the test enable of $joined clock gates to scan_en."
