# Launch-miss flag on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco2_start.odb 5_eco2_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set ports 16

proc fail { message } {
  puts "launch_miss: FAIL $message"
  exit 1
}

# Extract the routed wires and read them for each corner
proc read_extracted { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Index the registers by the names that synthesis gave them, without the cell suffix and the escapes
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {SDFH*} [[$inst getMaster] getName]] } {
    dict set registers [string map {\\ {}} [lindex [split $name {$}] 0]] $inst
  }
}
puts "launch_miss: [dict size $registers] registers"

proc register { name } {
  if { ![dict exists $::registers $name] } {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc register_pin { name pin } {
  set iterm [[register $name] findITerm $pin]
  return [$iterm getNet]
}

# Inverted outputs of the registers that the change reads
proc qn { name } {
  if { ![dict exists $::tight $name] } {
    return [register_pin $name QN]
  }
  if { ![dict exists $::taps $name] } {
    set tap_name "tap_[string map {. _ \[ _ \] {}} $name]"
    dict set ::taps $name [cell $::tap_buffer $tap_name [list A [register_pin $name QN]]]
  }
  return [dict get $::taps $name]
}

# Record every cell, for the count of changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers whose outputs the change reads, and the read register bits whose inputs it changes
set sources {u_rst_regs.stage_q u_rst_gate.stage_q u_regs.c_we u_regs.dec_global}
for {set p 0} {$p < $ports} {incr p} {
  lappend sources "u_gate.ev_take\[$p\]"
  foreach list [list [expr {2 * $p}] [expr {2 * $p + 1}]] {
    foreach name {cur_valid_q queued_q total_q} {
      lappend sources "u_txsel.g_list\[$list\].$name"
    }
  }
  lappend sources "u_txsel.g_port\[$p\].pending_q"
}
foreach name {core_state\[0\] core_state\[1\] core_state\[2\] c_addr\[2\] c_addr\[3\] c_addr\[4\] c_addr\[5\]
              c_wstrb\[0\] c_wdata\[4\]} {
  lappend sources "u_regs.$name"
}
set source_pins {}
foreach name $sources {
  lappend source_pins [get_pins -of_objects [get_cells [[register $name] getName]] -filter "direction == output"]
}
set read_pins {}
foreach bit {0 1 2 3 4} {
  lappend read_pins [get_pins "[[register "u_regs.global_rd_q\[$bit\]"] getName]/D"]
}

# Report the whole block and the paths that the change touches
proc worst { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.1f ps" [expr {[[lindex $paths 0] slack] * 1e12}]]
}
proc report_touched { label } {
  puts [format "launch_miss: %s: worst setup %.1f ps, worst hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
  puts "launch_miss: $label: setup through the source registers [worst -through $::source_pins -path_delay max],\
        hold [worst -through $::source_pins -path_delay min]"
  puts "launch_miss: $label: setup at LAUNCH_MISS read bits [worst -to $::read_pins -path_delay max],\
        hold [worst -to $::read_pins -path_delay min]"
}

# Time the layout as it stands
read_extracted 5_eco2_before
report_touched "before"
report_checks -to $read_pins -path_delay max -group_path_count 5 -format end

# Registers on paths with little setup slack feed the new logic through a buffer beside them, so that
# the wire to the new logic adds no load to those paths
set tap_buffer BUFx2_ASAP7_75t_R
set tap_below_ps 100.0
set tight [dict create]
set taps [dict create]
foreach name $sources {
  set slack [worst -through [get_pins "[[register $name] getName]/QN"] -path_delay max]
  if { $slack ne "none" && [lindex $slack 0] < $tap_below_ps } {
    dict set tight $name $slack
  }
}
puts "launch_miss: [dict size $tight] of [llength $sources] registers that the change reads have under\
      $tap_below_ps ps of setup slack and get a buffer of their own"

remove_fillers
global_route -start_incremental

# New cells are named after the change, new nets after their driver
set added {}
set changed_nets [dict create]

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    fail "cannot make net $name"
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

# Add one cell, its output on a new net, and place it amid the cells that drive its inputs, or at the
# register file when asked
proc cell { master name inputs { at_registers 0 } } {
  set lib_cell [$::db findMaster $master]
  if { $lib_cell eq "NULL" } {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $lib_cell "eco2_$name"]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $inputs {
    connect $inst $pin $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
      }
    }
  }
  if { $at_registers } {
    $inst setLocation {*}$::register_file
  } elseif { $count > 0 } {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  set net [new_net "eco2_net_$name"]
  connect $inst Y $net
  return $net
}

# Logic that feeds the new registers stands beside the register file's read register
set neighbour [register "u_regs.global_rd_q\[4\]"]
set register_file [$neighbour getLocation]

# Miss of each port: an event taken while the selector holds a descriptor of the port
for {set p 0} {$p < $ports} {incr p} {
  set express "u_txsel.g_list\[[expr {2 * $p}]\]"
  set preempt "u_txsel.g_list\[[expr {2 * $p + 1}]\]"
  set event_n [qn "u_gate.ev_take\[$p\]"]
  set empty_a [cell AND4x1_ASAP7_75t_SL empty_a_$p [list \
    A [qn $express.cur_valid_q] B [qn $express.queued_q] C [qn $express.total_q] D [qn $preempt.cur_valid_q]]]
  set empty_b [cell AND3x1_ASAP7_75t_SL empty_b_$p [list \
    A [qn $preempt.queued_q] B [qn $preempt.total_q] C [qn "u_txsel.g_port\[$p\].pending_q"]]]
  set miss($p) [cell AOI21x1_ASAP7_75t_SL miss_$p [list A1 $empty_a A2 $empty_b B $event_n]]
}

# Lowest missing port in each group of four: any, and the two low bits of the number
for {set g 0} {$g < 4} {incr g} {
  set m0 $miss([expr {4 * $g}])
  set m1 $miss([expr {4 * $g + 1}])
  set m2 $miss([expr {4 * $g + 2}])
  set m3 $miss([expr {4 * $g + 3}])
  set group_any($g) [cell OR4x1_ASAP7_75t_SL group_any_$g [list A $m0 B $m1 C $m2 D $m3]]
  set group_bit(1,$g) [cell NOR2x1_ASAP7_75t_SL group_bit1_$g [list A $m0 B $m1]]
  set m2_n [cell INVx1_ASAP7_75t_SL group_m2_n_$g [list A $m2]]
  set only2 [cell NOR2x1_ASAP7_75t_SL group_only2_$g [list A $m1 B $m2_n]]
  set group_bit(0,$g) [cell NOR2x1_ASAP7_75t_SL group_bit0_$g [list A $m0 B $only2]]
}

# Lowest group, which gives the high bits, and a 4:1 selection of the low bits
set any [cell OR4x2_ASAP7_75t_SL any [list A $group_any(0) B $group_any(1) C $group_any(2) D $group_any(3)]]
set lowest(3) [cell NOR2x2_ASAP7_75t_SL lowest_3 [list A $group_any(0) B $group_any(1)]]
set any2_n [cell INVx1_ASAP7_75t_SL any2_n [list A $group_any(2)]]
set only_group2 [cell NOR2x1_ASAP7_75t_SL only_group2 [list A $group_any(1) B $any2_n]]
set lowest(2) [cell NOR2x2_ASAP7_75t_SL lowest_2 [list A $group_any(0) B $only_group2]]
set lowest2_n [cell INVx1_ASAP7_75t_SL lowest_2_n [list A $lowest(2)]]
set lowest3_n [cell INVx1_ASAP7_75t_SL lowest_3_n [list A $lowest(3)]]
foreach bit {0 1} {
  set upper [cell AO22x1_ASAP7_75t_SL upper_$bit [list \
    A1 $lowest(2) A2 $group_bit($bit,3) B1 $lowest2_n B2 $group_bit($bit,2)]]
  set lower [cell AO22x1_ASAP7_75t_SL lower_$bit [list \
    A1 $lowest(2) A2 $group_bit($bit,1) B1 $lowest2_n B2 $group_bit($bit,0)]]
  set lowest($bit) [cell AO22x2_ASAP7_75t_SL lowest_$bit [list A1 $lowest(3) A2 $upper B1 $lowest3_n B2 $lower]]
}

# Decode the LAUNCH_MISS word from the latched address, and a write that clears the flag
set core_state_0 [qn "u_regs.core_state\[0\]"]
set core_state_1 [qn "u_regs.core_state\[1\]"]
set core_state_2 [qn "u_regs.core_state\[2\]"]
set write_global [cell NOR3x1_ASAP7_75t_R write_global [list \
  A $core_state_1 B [qn u_regs.c_we] C [qn u_regs.dec_global]] 1]
set address_low [cell NOR2x1_ASAP7_75t_R address_low [list A [qn "u_regs.c_addr\[2\]"] B [qn "u_regs.c_addr\[3\]"]] 1]
set write_one [cell NOR2x1_ASAP7_75t_R write_one [list A [qn "u_regs.c_wstrb\[0\]"] B [qn "u_regs.c_wdata\[4\]"]] 1]
set word [cell AND3x1_ASAP7_75t_R word [list A $address_low B [qn "u_regs.c_addr\[4\]"] C [qn "u_regs.c_addr\[5\]"]] 1]
set clear [cell AND5x1_ASAP7_75t_R clear [list A $write_global B $write_one C $word D $core_state_0 E $core_state_2] 1]

# A register hangs on a unit's clock gate when its clock comes from that
# gate's output through buffers and inverters alone
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc on_gate { inst gate } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return 0
    }
    if { $driver eq $gate } {
      return 1
    }
    if { ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The register on a unit's clock gate nearest to a place
proc leaf_register { gate_name x y } {
  set gate [$::block findInst $gate_name]
  if { $gate eq "NULL" } {
    fail "no clock gate $gate_name"
  }
  set best ""
  set best_distance 0
  dict for {name inst} $::registers {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if { ($best eq "" || $distance < $best_distance) && [on_gate $inst $gate] } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    fail "no register on the clock gate $gate_name"
  }
  puts "launch_miss: [$best getName] on $gate_name is\
        [format %.1f [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]] um from the place asked"
  return $best
}

# Add scan flops on the leaf clock of a register, ahead of it in its scan chain, and place them beside it
proc add_registers { names suffix partner } {
  set clock [[$partner findITerm CLK] getNet]
  set scan_enable [[$partner findITerm SE] getNet]
  set scan_in [$partner findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  lassign [$partner getLocation] x y
  foreach name $names {
    set flop [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_R] \
                "[string map {\[ \\\[ \] \\\]} $name]$suffix"]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend ::added $flop
    connect $flop CLK $clock
    connect $flop SE $scan_enable
    connect $flop SI $scan_net
    set scan_net [new_net "[string map {. _ \[ _ \] {}} $name]_qn"]
    connect $flop QN $scan_net
    dict set ::registers $name $flop
  }
  $scan_in connect $scan_net
  dict set ::changed_nets [$scan_net getName] $scan_net
  puts "launch_miss: [llength $names] new registers on [$clock getName], ahead of [$partner getName] in its chain"
}

# Each register takes the suffix that synthesis gives it for its reset and
# enable, since the equivalence check pairs registers by their whole name: the
# flag and port registers hold their value unless loaded, and the clear
# register loads in every cycle of its clock.
#
# The flag and port registers live in the gate engine, on a leaf of its own
# clock gate beside the event strobes. That gate is open in every cycle in
# which an event is taken (ev_take set) and in the cycle of the
# registered clear, which comes with cfg_changed. The clear register lives in
# the register file, on a leaf of its clock gate beside the core state.
set flag_register "u_gate.miss_flag_q"
set port_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend port_registers "u_gate.miss_port_q\[$bit\]"
}
set clear_register "u_regs.miss_clear_q"
lassign [[register "u_gate.ev_take\[0\]"] getLocation] event_x event_y
add_registers [concat $port_registers [list $flag_register]] {$_SDFFE_PP0P_} \
  [leaf_register u_gate.u_unit_gate.u_icg $event_x $event_y]
lassign [[register "u_regs.core_state\[0\]"] getLocation] state_x state_y
add_registers [list $clear_register] {$_SDFF_PP0_} [leaf_register u_regs.u_unit_gate.u_icg $state_x $state_y]

# Register the clearing write, cleared in reset
set regs_reset [qn u_rst_regs.stage_q]
set clear_n [cell INVx1_ASAP7_75t_R clear_n [list A $clear] 1]
connect [register $clear_register] D [cell NOR2x1_ASAP7_75t_R clear_d [list A $regs_reset B $clear_n] 1]
set clear_q [cell INVx2_ASAP7_75t_R clear_q [list A [qn $clear_register]]]

# Set the flag on a miss, keep it until the clear, and let a miss in that cycle win
set gate_reset [qn u_rst_gate.stage_q]
set flag_n [qn $flag_register]
set keep [cell NOR2x1_ASAP7_75t_SL keep [list A $flag_n B $clear_q]]
set flag_next_n [cell NOR2x1_ASAP7_75t_SL flag_next_n [list A $any B $keep]]
set flag_d [cell NOR2x1_ASAP7_75t_SL flag_d [list A $gate_reset B $flag_next_n]]
connect [register $flag_register] D $flag_d

# Load the port number when the flag is set, clear it with the flag, hold it otherwise
set any_n [cell INVx1_ASAP7_75t_SL any_n [list A $any]]
set load [cell NOR2x1_ASAP7_75t_SL load [list A $any_n B $keep]]
set change [cell OR2x2_ASAP7_75t_SL change [list A $load B $clear_q]]
for {set bit 0} {$bit < 4} {incr bit} {
  set name [lindex $port_registers $bit]
  set held [cell NOR2x1_ASAP7_75t_SL port_held_$bit [list A $change B [qn $name]]]
  set next_n [cell AOI21x1_ASAP7_75t_SL port_next_n_$bit [list A1 $load A2 $lowest($bit) B $held]]
  set port_d [cell NOR2x1_ASAP7_75t_SL port_d_$bit [list A $gate_reset B $next_n]]
  connect [register $name] D $port_d
}

# OR the word into bits 4:0 of the global read register while it loads in the decode cycle
set decode_word_n [cell NAND3x1_ASAP7_75t_R decode_word_n [list A $core_state_1 B $core_state_2 C $word] 1]
set read_n [cell OR2x2_ASAP7_75t_R read_n [list A $core_state_0 B $decode_word_n] 1]
set values [concat $port_registers [list $flag_register]]
for {set bit 0} {$bit < 5} {incr bit} {
  set read_register [register "u_regs.global_rd_q\[$bit\]"]
  set d_pin [$read_register findITerm D]
  set old_d [$d_pin getNet]
  $d_pin disconnect
  # The gate engine's registers reach the read register over some 80 um, so
  # a buffer beside each drives that wire and keeps the flop's own load short
  set far [cell BUFx4_ASAP7_75t_R read_buffer_$bit [list A [qn [lindex $values $bit]]]]
  set value [cell NOR2x1_ASAP7_75t_R read_value_$bit [list A $read_n B $far] 1]
  set read_d [cell OR2x2_ASAP7_75t_R read_d_$bit [list A $old_d B $value] 1]
  connect $read_register D $read_d
}
puts "launch_miss: added [llength $added] cells"

# Legalize the new cells with every other cell held in place
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, load and timing on the new cells and nets alone. Every cell of the start is held, so that
# none is resized and moved.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $::env(CQM_ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -skip_last_gasp

# Leave hold alone unless the change broke it, because the repair pads every narrow endpoint of the block
if { [worst_slack -min] < 0 } {
  repair_timing -hold -hold_margin 0 -setup_margin 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Count the changes, leaving out the fill and decap cells that give way to new cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match FILLER_* $name] } {
    continue
  }
  if { ![dict exists $before $name] } {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if { $old_master ne $master } {
    dict incr counts resized
  }
  if { $old_location ne [$inst getLocation] } {
    dict incr counts moved
  }
  if { $old_master eq $master && $old_location eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name value} $before {
  if { ![string match FILLER_* $name] && [$block findInst $name] eq "NULL" } {
    dict incr counts removed
  }
}
dict for {kind count} $counts {
  puts "launch_miss: $count cells $kind"
}

# Route every net whose pins changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "launch_miss: [dict size $changed_nets] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the changed layout
read_extracted 5_eco2_after
report_touched "after"
set new_pins [get_pins -of_objects [get_cells {u_gate.miss_* u_regs.miss_*}] -filter "direction == input"]
puts "launch_miss: after: setup at the new registers [worst -to $new_pins -path_delay max],\
      hold [worst -to $new_pins -path_delay min]"
report_checks -to $read_pins -path_delay max -group_path_count 5 -format end
report_checks -to $new_pins -path_delay max -group_path_count 5 -format end
report_checks -to $new_pins -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
