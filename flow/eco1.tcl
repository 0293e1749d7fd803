# Guaranteed minimum on the routed layout of revision A

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_revision_a.odb 5_4_revision_a.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set limit 300

proc fail { message } {
  puts "eco1: FAIL $message"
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

# Index the registers by their RTL name, without the escapes and the suffix that synthesis adds
proc register_name { inst } {
  return [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]] } {
    dict set registers [register_name $inst] $inst
  }
}
puts "eco1: [dict size $registers] registers"

proc register { name } {
  if { ![dict exists $::registers $name] } {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

# The flops have only QN, so a register's inverted value is its QN net. Its
# true value is taken from an inverter that QN already drives, or from a new one.
proc register_net { name polarity } {
  set qn [[[register $name] findITerm QN] getNet]
  if { $polarity eq "inverted" } {
    return $qn
  }
  foreach iterm [$qn getITerms] {
    set load [$iterm getInst]
    if { [string match INV* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" } {
      return [[$load findITerm Y] getNet]
    }
  }
  return [gate INVx2_ASAP7_75t_R "${name}_true" [list A $qn]]
}

# Add a cell and its output net, which is returned. The cell is placed at the
# mean of the cells that it connects to and legalized later.
set added {}
set touched [dict create]
proc gate { master name connections {net ""} } {
  set name [string map {[ _ ] _ \\ {}} $name]
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell "eco1_$name"]
  if { $inst eq "NULL" } {
    fail "cannot add eco1_$name"
  }
  foreach {pin input} $connections {
    [$inst findITerm $pin] connect $input
    dict set ::touched [$input getName] 1
  }
  if { $net eq "" } {
    set net [odb::dbNet_create $::block "eco1_${name}_out"]
  }
  [$inst findITerm Y] connect $net
  dict set ::touched [$net getName] 1
  lappend ::added $inst
  return $net
}

# Delete a cell whose output has no load any more, and the cells behind it that only it read
set removed {}
proc sweep { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] } {
      lappend inputs $net
      dict set ::touched [$net getName] 1
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      $iterm disconnect
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if { $driver ne "" && ![is_register $driver] } {
      sweep $driver
    }
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {([$master getType] ne "CORE" && ![string match TIE* [$master getName]])
                || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Registers and ports that a net depends on, by RTL name without the bit
set supports [dict create]
proc support { net } {
  if { [dict exists $::supports $net] } {
    return [dict get $::supports $net]
  }
  set driver [net_driver $net]
  if { $driver eq "" } {
    set result [list "port [$net getName]"]
  } elseif { [is_register $driver] } {
    set result [list [regsub {\[[0-9]+\]$} [register_name $driver] ""]]
  } else {
    set result {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend result {*}[support [$iterm getNet]]
      }
    }
    set result [lsort -unique $result]
  }
  dict set ::supports $net $result
  return $result
}

# Value of a net for given register contents, from the cells' Liberty functions
proc evaluate { net values } {
  set driver [net_driver $net]
  if { [is_register $driver] } {
    set name [register_name $driver]
    regexp {^(.*)\[([0-9]+)\]$} $name -> group bit
    return [expr {!(([dict get $values $group] >> $bit) & 1)}]
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] eq $net && [$iterm isOutputSignal] } {
      set output [[$iterm getMTerm] getName]
    } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set pin([[$iterm getMTerm] getName]) [evaluate [$iterm getNet] $values]
    }
  }
  set master [[$driver getMaster] getName]
  set function [get_property [lindex [get_lib_pins $master/$output] 0] function]
  set function [string map {* " && " + " || "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$pin(\1)} function
  return [expr $function]
}

# Slack at the touched endpoints
source [file join [file dirname [info script]] .. scripts admit_loads.tcl]
proc endpoint_slack { label pins } {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set setup [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "nan"}]
  set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
  set hold [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "nan"}]
  puts [format "eco1: %-24s setup %7.1f ps, hold %6.1f ps (%d endpoints)" $label $setup $hold [llength $pins]]
}

proc report_endpoints { stage } {
  puts "eco1: slack $stage"
  endpoint_slack "admit decision" [admit_load_pins [admit_loads]]
  endpoint_slack "refusal" [get_pins {u_admit.free_valid*/D u_admit.free_data*/D}]
  endpoint_slack "port_cfg read" [get_pins {u_regs.port_cfg_rd_q*/D}]
  set new [get_pins -quiet {u_regs.minimum_q*/D}]
  if { [llength $new] } {
    endpoint_slack "minimum registers" $new
  }
  puts [format "eco1: %-24s setup %7.1f ps, hold %6.1f ps" "whole design" \
          [worst_slack -max] [worst_slack -min]]
}

read_extracted 5_4_eco1_before
report_endpoints "before the change"

# Record the cells, their sizes and places
set before [dict create]
set orient_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set orient_before [$inst getName] [$inst getOrient]
}

# Find the threshold decision. Synthesis merges the threshold compare with
# the selected port's enable, so the decision is a net whose support is the
# selected occupancy, the free count, alpha, the E1 port and the port
# enables, and whose loads all depend on more. Timing repair can copy it, so
# every such net in the cones of the decision's loads is taken. The selected
# port's enable is a net of those cones whose support is the E1 port and the
# port enables alone.
set decision_support [list u_admit.e1_hot u_admit.e1_occ u_alloc.free_count u_regs.alpha_q u_regs.enable_q]
set enable_support [list u_admit.e1_hot u_regs.enable_q]
set pending {}
foreach pin [admit_load_pins [admit_loads]] {
  set iterm [$block findITerm [get_full_name $pin]]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
    lappend pending [$iterm getNet]
  }
}
if { [llength $pending] == 0 } {
  fail "no load of the admit decision found"
}
set visited [dict create]
set decisions {}
set enables {}
while { [llength $pending] } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [dict exists $visited $net] } {
    continue
  }
  dict set visited $net 1
  set driver [net_driver $net]
  if { $driver eq "" || [is_register $driver] } {
    continue
  }
  set depends [support $net]
  if { $depends eq $enable_support } {
    lappend enables $net
    continue
  }
  if { $depends eq $decision_support } {
    set inner 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [is_register [$iterm getInst]] } {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [support [$other getNet]] eq $decision_support } {
          set inner 1
        }
      }
    }
    if { !$inner } {
      lappend decisions $net
    }
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}

# Synthesis may split a decision into terms that one AND gate joins. Join
# each such group into one net ahead of that gate, so that the term is added
# once to each copy of the decision.
set meeting [dict create]
foreach net $decisions {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [regexp {^AND[234]x} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    dict lappend meeting [[[lindex $loads 0] getInst] getName] [list $net [lindex $loads 0]]
  } else {
    dict lappend meeting [$net getName] [list $net ""]
  }
}
set decisions {}
set group_index 0
dict for {place terms} $meeting {
  if { [llength $terms] == 1 } {
    lappend decisions [lindex $terms 0 0]
    continue
  }
  if { [llength $terms] > 3 } {
    fail "[llength $terms] decision terms meet in $place"
  }
  set connections {}
  foreach term $terms pin [lrange {A B C} 0 [expr {[llength $terms] - 1}]] {
    lappend connections $pin [lindex $term 0]
  }
  set joined [gate AND[llength $terms]x2_ASAP7_75t_SL u_admit.threshold_terms_$group_index $connections]
  foreach term $terms {
    [lindex $term 1] disconnect
    [lindex $term 1] connect $joined
  }
  puts "eco1: [llength $terms] decision terms meet in $place, joined ahead of it"
  lappend decisions $joined
  incr group_index
}
if { [llength $decisions] == 0 } {
  fail "no threshold decision net found"
}

# Tell its polarity from three cases on port 0: enabled, empty and the pool
# free; enabled, busy and none free; disabled
proc case_values { enabled occupancy free } {
  return [dict create u_admit.e1_hot 1 u_admit.e1_occ $occupancy u_alloc.free_count $free u_regs.alpha_q 0 \
            u_regs.enable_q [expr {$enabled ? 0xffff : 0xfffe}]]
}
set polarities [dict create]
foreach decision $decisions {
  set passing [evaluate $decision [case_values 1 0 1024]]
  set over [evaluate $decision [case_values 1 5 0]]
  set disabled [evaluate $decision [case_values 0 0 1024]]
  if { $over != $disabled || $passing == $over } {
    fail "net [$decision getName] does not follow the threshold and the enable ($passing $over $disabled)"
  }
  for {set port 1} {$port < 16} {incr port} {
    set port_values [dict create u_admit.e1_hot [expr {1 << $port}] u_admit.e1_occ 0 u_alloc.free_count 1024 \
                       u_regs.alpha_q 0 u_regs.enable_q 0xffff]
    if { [evaluate $decision $port_values] != $passing } {
      fail "net [$decision getName] does not pass an empty port $port"
    }
  }
  dict set polarities $decision [expr {$passing == 0}]
  puts "eco1: threshold decision is net [$decision getName], high when the frame\
        [expr {$passing == 0 ? {is refused} : {passes}}]"
}

# The selected enable, and its polarity. Repair can split the enable's
# select into partial copies, so a net must follow the enable of every port.
set enable_net ""
foreach net $enables {
  set on [evaluate $net [dict create u_admit.e1_hot 1 u_regs.enable_q 0xffff]]
  set whole 1
  for {set port 0} {$port < 16} {incr port} {
    set hot [expr {1 << $port}]
    set port_on [evaluate $net [dict create u_admit.e1_hot $hot u_regs.enable_q 0xffff]]
    set port_off [evaluate $net [dict create u_admit.e1_hot $hot u_regs.enable_q [expr {0xffff ^ $hot}]]]
    if { $port_on != $on || $port_off == $on } {
      set whole 0
      break
    }
  }
  if { $whole } {
    set enable_net $net
    set enable_high $on
    break
  }
}
if { $enable_net eq "" } {
  fail "no net of the selected port's enable in the decision's cone"
}
puts "eco1: selected enable is net [$enable_net getName], [expr {$enable_high ? {high} : {low}}] when enabled"

# Register file: write logic. C_DECODE is 1 and C_ACCESS is 2 in the core
# state encoding.
set state0 [register_net u_regs.core_state\[0\] true]
set state0_n [register_net u_regs.core_state\[0\] inverted]
set state1 [register_net u_regs.core_state\[1\] true]
set state1_n [register_net u_regs.core_state\[1\] inverted]
set state2_n [register_net u_regs.core_state\[2\] inverted]
set reset [register_net u_rst_regs.stage_q inverted]
set reset_n [register_net u_rst_regs.stage_q true]

set decode [gate AND3x1_ASAP7_75t_R u_regs.decode [list A $state2_n B $state1_n C $state0]]
set decode_n [gate NAND3x1_ASAP7_75t_R u_regs.decode_n [list A $state2_n B $state1_n C $state0]]
set strobe [gate NOR3x1_ASAP7_75t_R u_regs.minimum_strobe [list \
  A [register_net u_regs.c_we inverted] \
  B [register_net u_regs.dec_port inverted] \
  C [register_net u_regs.c_wstrb\[3\] inverted]]]
set access [gate AND5x1_ASAP7_75t_R u_regs.minimum_access [list \
  A $state2_n B $state1 C $state0_n \
  D [register_net u_regs.c_addr\[3\] inverted] \
  E [register_net u_regs.c_addr\[2\] inverted]]]
set write_n [gate NAND2x1_ASAP7_75t_R u_regs.minimum_write_n [list A $access B $strobe]]

# Data bits, forced to 0 in reset
for {set bit 0} {$bit < 4} {incr bit} {
  set data_n($bit) [gate OR2x2_ASAP7_75t_R u_regs.minimum_data_n_$bit [list \
    A [register_net u_regs.c_wdata\[[expr {24 + $bit}]\] inverted] B $reset]]
}

# A register is on the register file's clock gate when its clock comes from
# that gate's output through buffers and inverters alone
set register_file_gate "u_regs.u_unit_gate.u_icg"
if { [$block findInst $register_file_gate] eq "NULL" } {
  fail "no register file clock gate $register_file_gate"
}
proc on_register_file_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return 0
    }
    if { [$driver getName] eq $::register_file_gate } {
      return 1
    }
    if { ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Join each minimum register to the clock leaf and scan enable of a register
# that hangs on the register file's clock gate with no other gate between.
# That gate is open during reset and in every cycle of an access, so the
# register loads both its reset value and each write. The register is the
# one nearest to the E1 port register of the minimum's port whose leaf has
# taken fewer than leaf_room new sinks, so that the new registers spread over
# the leaves and none gets late. The new register is put ahead of it in its
# scan chain and placed beside it, so that its clock wire stays short.
set leaf_room 8
set leaf_added [dict create]
set scan_enable_buffers [dict create]
proc join_leaf_and_chain { flop x y } {
  set best ""
  set best_distance 0
  dict for {name inst} $::registers {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match u_regs.minimum_q* $name] } {
      continue
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { [dict exists $::leaf_added $leaf] && [dict get $::leaf_added $leaf] >= $::leaf_room } {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if { ($best eq "" || $distance < $best_distance) && [on_register_file_gate $inst] } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    fail "no register on the register file's clock gate with room on its leaf for [$flop getName]"
  }
  dict incr ::leaf_added [[[$best findITerm CLK] getNet] getName]
  set scan_in [$best findITerm SI]
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict set ::touched [[[$best findITerm CLK] getNet] getName] 1

  # Take the scan enable through a buffer of its own on the partner's net,
  # because a leaf of the scan enable tree that drives over 200 pins has no
  # slew left for 16 more
  set scan_enable [[$best findITerm SE] getNet]
  if { ![dict exists $::scan_enable_buffers [$scan_enable getName]] } {
    set buffer [gate BUFx4_ASAP7_75t_R u_regs.minimum_scan_enable_[dict size $::scan_enable_buffers] \
      [list A $scan_enable]]
    dict set ::scan_enable_buffers [$scan_enable getName] $buffer
  }
  [$flop findITerm SE] connect [dict get $::scan_enable_buffers [$scan_enable getName]]
  dict set ::touched [[$scan_in getNet] getName] 1
  [$flop findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  lassign [$best getLocation] best_x best_y
  $flop setLocation $best_x $best_y
  $flop setPlacementStatus PLACED
  return $best
}

# Minimum registers, each on a leaf of the register file's clock gate and
# placed beside the register whose leaf and chain it joins
set first_placed [dict create]
set minimum_flops {}
set joins {}
for {set port 0} {$port < 16} {incr port} {
  set select_n($port) [register_net u_regs.c_port_sel\[$port\] inverted]
  set load_n [gate OA21x2_ASAP7_75t_R u_regs.minimum_load_n_$port [list A1 $write_n A2 $select_n($port) B $reset_n]]
  set load [gate INVx1_ASAP7_75t_R u_regs.minimum_load_$port [list A $load_n]]
  for {set bit 0} {$bit < 4} {incr bit} {
    set index [expr {4 * $port + $bit}]
    set name "u_regs.minimum_q\\\[$index\\\]\$_SDFFE_PP0P_"
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
    lappend added $flop
    lappend minimum_flops $flop
    set minimum_n($port,$bit) [odb::dbNet_create $block "eco1_u_regs.minimum_q_n_$index"]
    [$flop findITerm QN] connect $minimum_n($port,$bit)
    lassign [[register u_admit.e1_hot\[$port\]] getLocation] x y
    set partner [join_leaf_and_chain $flop $x $y]
    lappend joins "joined [$flop getName] [$partner getName] [[[$flop findITerm CLK] getNet] getName]"
    puts "eco1: [$flop getName] joins the leaf and chain of [$partner getName]"
    dict set first_placed $flop 1
    [$flop findITerm D] connect [gate AOI22x1_ASAP7_75t_R u_regs.minimum_next_$index [list \
      A1 $load A2 $data_n($bit) B1 $load_n B2 $minimum_n($port,$bit)]]
  }
}

# Read path of PORT_CFG bits 27:24, in place of the constant 0
proc select_low { name selects_n values_n flavour } {
  set terms {}
  for {set group 0} {$group < 5} {incr group} {
    set pins {}
    foreach pin {A1 A2 B1 B2 C1 C2} port [list [expr {3 * $group}] [expr {3 * $group}] \
        [expr {3 * $group + 1}] [expr {3 * $group + 1}] [expr {3 * $group + 2}] [expr {3 * $group + 2}]] \
        source {select value select value select value} {
      lappend pins $pin [expr {$source eq "select" ? [lindex $selects_n $port] : [lindex $values_n $port]}]
    }
    lappend terms [gate OA222x2_ASAP7_75t_$flavour ${name}_$group $pins]
  }
  set last [gate OA211x2_ASAP7_75t_$flavour ${name}_5 [list A1 [lindex $selects_n 15] A2 [lindex $values_n 15] \
    B [lindex $terms 3] C [lindex $terms 4]]]
  return [gate AND4x1_ASAP7_75t_$flavour ${name}_6 [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D $last]]
}

# The E1 port registers start the admission loop, so the selection reads
# them through buffers of its own.
set selects_n {}
set hots_n {}
for {set port 0} {$port < 16} {incr port} {
  lappend selects_n $select_n($port)
  lappend hots_n [gate BUFx2_ASAP7_75t_SL u_admit.e1_hot_copy_$port [list \
    A [register_net u_admit.e1_hot\[$port\] inverted]]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set values_n {}
  for {set port 0} {$port < 16} {incr port} {
    lappend values_n $minimum_n($port,$bit)
  }
  set read_n [select_low u_regs.minimum_read_n_$bit $selects_n $values_n R]
  set target [register u_regs.port_cfg_rd_q\[[expr {24 + $bit}]\]]
  set next [$target findITerm D]
  set old [net_driver [$next getNet]]
  $next disconnect
  if { $old ne "" && ![is_register $old] } {
    sweep $old
  }
  $next connect [gate AOI22x1_ASAP7_75t_R u_regs.port_cfg_next_[expr {24 + $bit}] [list \
    A1 $decode A2 $read_n B1 $decode_n B2 [[$target findITerm QN] getNet]]]

  # Minimum of the E1 port, inverted
  set selected_n($bit) [select_low u_admit.minimum_sel_n_$bit $hots_n $values_n SL]
}

# Selected occupancy below the minimum, which is the carry out of
# minimum + ~occupancy over the low four bits, with the upper bits clear. The
# chain runs on inverted carries, so that the inverted minimum needs no inverter.
for {set bit 0} {$bit < 11} {incr bit} {
  set occupancy_n($bit) [register_net u_admit.e1_occ\[$bit\] inverted]
  set free_n($bit) [register_net u_alloc.free_count\[$bit\] inverted]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set occupancy($bit) [register_net u_admit.e1_occ\[$bit\] true]
}
set carry_n [gate OR2x2_ASAP7_75t_SL u_admit.minimum_carry_n_1 [list A $selected_n(0) B $occupancy(0)]]
for {set bit 1} {$bit < 4} {incr bit} {
  set carry_n [gate MAJx2_ASAP7_75t_SL u_admit.minimum_carry_n_[expr {$bit + 1}] [list \
    A $selected_n($bit) B $occupancy($bit) C $carry_n]]
}
set upper_clear [gate AND4x1_ASAP7_75t_SL u_admit.occupancy_upper_clear [list \
  A $occupancy_n(10) B $occupancy_n(9) C $occupancy_n(8) D $occupancy_n(7)]]

# More than 32 free
set free_high_clear [gate AND5x1_ASAP7_75t_SL u_admit.free_high_clear [list \
  A $free_n(10) B $free_n(9) C $free_n(8) D $free_n(7) E $free_n(6)]]
set free_low_clear [gate AND5x1_ASAP7_75t_SL u_admit.free_low_clear [list \
  A $free_n(4) B $free_n(3) C $free_n(2) D $free_n(1) E $free_n(0)]]
set reserve_kept [gate OAI21x1_ASAP7_75t_SL u_admit.reserve_kept [list \
  A1 $free_n(5) A2 $free_low_clear B $free_high_clear]]
set middle_clear [gate AND4x1_ASAP7_75t_SL u_admit.occupancy_middle_clear [list \
  A $occupancy_n(6) B $occupancy_n(5) C $occupancy_n(4) D $reserve_kept]]
set allowed_n [gate NAND2x1_ASAP7_75t_SL u_admit.minimum_allowed_n [list A $upper_clear B $middle_clear]]

# Join the term to each copy of the decision: a frame of an enabled port
# passes below the threshold or below the minimum. Where an AO21 drives a refusing decision,
# an AO32 takes its place, (A1 A2 + B) (disabled + not below the minimum), so
# the loop gains no stage.
if { $enable_high } {
  set disabled_net [gate INVx1_ASAP7_75t_SL u_admit.port_disabled [list A $enable_net]]
} else {
  set disabled_net $enable_net
}
set keep_refusal ""
set below_minimum ""
set join_index 0
foreach decision $decisions {
  set suffix [expr {$join_index ? "_$join_index" : ""}]
  incr join_index
  set driver [net_driver $decision]
  set driver_master [[$driver getMaster] getName]
  set loads {}
  foreach iterm [$decision getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [dict get $polarities $decision] } {
    if { $keep_refusal eq "" } {
      set keep_refusal [gate OR3x1_ASAP7_75t_SL u_admit.disabled_or_not_below_minimum [list \
        A $disabled_net B $carry_n C $allowed_n]]
    }
    if { [regexp {^AO21x[0-9]+(_ASAP7_75t_.*)$} $driver_master -> flavour] } {
      set inputs [dict create]
      foreach pin {A1 A2 B} {
        dict set inputs $pin [[$driver findITerm $pin] getNet]
      }
      foreach iterm [$driver getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          $iterm disconnect
        }
      }
      lappend removed "[$driver getName] $driver_master"
      odb::dbInst_destroy $driver
      gate AO32x2$flavour u_admit.threshold_or_minimum$suffix [list A1 [dict get $inputs A1] \
        A2 [dict get $inputs A2] A3 $keep_refusal B1 [dict get $inputs B] B2 $keep_refusal] $decision
      continue
    }
    set joined [gate AND2x2_ASAP7_75t_SL u_admit.threshold_or_minimum$suffix [list A $decision B $keep_refusal]]
  } else {
    if { $below_minimum eq "" } {
      set below_minimum [gate NOR3x1_ASAP7_75t_SL u_admit.enabled_and_below_minimum [list \
        A $disabled_net B $carry_n C $allowed_n]]
    }
    set joined [gate OR2x2_ASAP7_75t_SL u_admit.threshold_or_minimum$suffix [list A $decision B $below_minimum]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $joined
  }
  dict set touched [$decision getName] 1
}
puts "eco1: [llength $added] cells added, [llength $removed] removed by the change"

# Place each new cell at the mean of what it connects to, a few rounds so
# that cells between new cells follow, then legalize them alone
set placed $first_placed
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if { [dict exists $first_placed $inst] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour] } {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if { [dict size $placed] != [llength $added] } {
  fail "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

proc legalize_new { } {
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]
         && [lindex [dict get $::before [$inst getName]] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}

# Put back cells of revision A that a repair resized and legalization then
# moved, because the change must keep every start cell in its place. The
# repair leaves them alone afterwards.
proc revert_moved { } {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::before $name] } {
      continue
    }
    lassign [dict get $::before $name] master location
    if { [[$inst getMaster] getName] ne $master && [$inst getLocation] ne $location } {
      $inst swapMaster [$::db findMaster $master]
      $inst setOrient [dict get $::orient_before $name]
      $inst setLocation {*}$location
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Drop the wires of every net on a new, resized or moved cell and route them again
proc route_changes { label } {
  set changed [dict create]
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed $name $net
    }
  }
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $::before $name]
         && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1: $label: [dict size $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -verbose 1
}

# Take out the fill and decap cells, and note them so that those away from
# the changed cells can be put back as they were
set fill {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental
legalize_new
route_changes "the change"
read_extracted 5_4_eco1_routed
report_endpoints "after the change"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -to [get_pins {u_admit.occ*/D u_alloc.free_count*/D u_alloc.alloc_index*/D u_link.e2_*/D}] -format full_clock_expanded -fields {cap fanout} -digits 1

# Repair on the extracted delays where the change left a miss
set setup_margin $::env(CQM_ECO_SETUP_MARGIN)
set hold_margin $::env(CQM_ECO_HOLD_MARGIN)
if { [worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin } {
  global_route -start_incremental
  for {set round 1} {$round <= 3} {incr round} {
    if { [worst_slack -max] < $setup_margin } {
      repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -skip_last_gasp
    }
    if { [worst_slack -min] < $hold_margin } {
      repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    }
    legalize_new
    set reverted [revert_moved]
    if { $reverted == 0 } {
      break
    }
    puts "eco1: repair round $round: $reverted resized cells moved, put back and kept from the next round"
    legalize_new
  }
  route_changes "the repair"
  read_extracted 5_4_eco1_repaired
  report_endpoints "after the repair"
}

# Put back the fill that no changed cell overlaps, and fill the rest anew
set spans [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] ne "CORE" || ([dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]) } {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if { [dict exists $spans $y] } {
    foreach span [dict get $spans $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set clear 0
        break
      }
    }
  }
  if { $clear } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco1: [llength $fill] fill and decap cells taken out, $restored put back as they were"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count what changed, with fill and decap cells, which have no signal pin, apart
proc physical { master_name } {
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      return 0
    }
  }
  return 1
}

set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0 fill_replaced 0]
set changes {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set fill [physical $master]
  dict set now $name 1
  if { ![dict exists $before $name] } {
    set change [expr {$fill ? "fill_added" : "added"}]
  } elseif { [lindex [dict get $before $name] 0] ne $master } {
    set change [expr {$fill ? "fill_replaced" : "resized"}]
    # A resized cell that legalization moved counts as moved as well
    if { !$fill && [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
      dict incr counts moved
      lappend changes "moved $name $master"
    }
  } elseif { [lindex [dict get $before $name] 1] ne [$inst getLocation] } {
    set change moved
  } else {
    continue
  }
  dict incr counts $change
  lappend changes "$change $name $master"
}
dict for {name value} $before {
  if { ![dict exists $now $name] } {
    set change [expr {[physical [lindex $value 0]] ? "fill_removed" : "removed"}]
    dict incr counts $change
    lappend changes "$change $name [lindex $value 0]"
  }
}
set report [open $::env(REPORTS_DIR)/5_4_eco1_cells.txt w]
dict for {figure value} $counts {
  puts $report "# $figure $value"
  puts "eco1: cells $figure: $value"
}
puts $report [join [concat $changes $joins] "\n"]
close $report
if { [dict get $counts added] + [dict get $counts moved] > $limit } {
  fail "[dict get $counts added] added and [dict get $counts moved] moved cells are over the $limit allowed"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco1: wrote $::env(RESULTS_DIR)/5_route.odb"
