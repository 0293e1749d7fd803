# Launch-miss registers in the layout

foreach name {CHECK_DEF FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "check_registers: FAIL $name is not set"
    exit 1
  }
}
if { ![file readable $::env(CHECK_DEF)] } {
  puts "check_registers: FAIL cannot read $::env(CHECK_DEF)"
  exit 1
}

# Read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check_registers: read $::env(CHECK_DEF)"

set failures 0
proc fail { message } {
  puts "check_registers: FAIL $message"
  incr ::failures
}

# Other cells on a net, by pin
proc others { net inst pin } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq $pin } {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Each new register is a scan flop on a leaf clock net of its unit's clock gate, between two registers
# of that unit in a chain: the flag and port in the gate engine, the registered clear in the register file
set gates [dict create {u_gate.miss_flag_q$_SDFFE_PP0P_} u_gate {u_regs.miss_clear_q$_SDFF_PP0_} u_regs]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set gates "u_gate.miss_port_q\\\[$bit\\\]\$_SDFFE_PP0P_" u_gate
}
set names [dict keys $gates]
foreach name $names {
  set unit [dict get $gates $name]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "no register $name"
    continue
  }
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    fail "$name is a [[$inst getMaster] getName], not a scan flop"
    continue
  }

  # Clock: the net reaches registers of the unit that the change did not add
  set clock [[$inst findITerm CLK] getNet]
  set peers 0
  foreach peer [others $clock $inst CLK] {
    if { [string match $unit.* [$peer getName]] && ![string match $unit.miss_* [$peer getName]] } {
      incr peers
    }
  }
  if { $peers == 0 } {
    fail "$name is clocked by [$clock getName], which clocks no other register of $unit"
  }

  # The clock comes from the unit's own clock gate through buffers and inverters alone, with no gate
  # of an enable between, since the registers load in cycles that no such enable opens
  set net $clock
  set gate ""
  while { $net ne "NULL" && $gate eq "" } {
    set up ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set up [$iterm getInst]
      }
    }
    if { $up eq "" } {
      break
    }
    if { [regexp {^(BUF|INV|CKINV)} [[$up getMaster] getName]] } {
      set net [[$up findITerm A] getNet]
    } else {
      set gate $up
    }
  }
  if { $gate eq "" || [$gate getName] ne "$unit.u_unit_gate.u_icg" } {
    fail "$name is clocked through [expr {$gate eq {} ? {no gate} : [$gate getName]}], not the clock gate\
          $unit.u_unit_gate.u_icg alone"
  }

  # Scan: the input comes from a flop's output, through the buffers that hold repair puts on a chain,
  # and the output feeds one scan input
  set scan_in [[$inst findITerm SI] getNet]
  set driver ""
  while { $scan_in ne "NULL" } {
    set driver ""
    foreach iterm [$scan_in getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set scan_in [[$driver findITerm A] getNet]
  }
  set next [others [[$inst findITerm QN] getNet] $inst SI]
  if { $driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] || [llength $next] != 1 } {
    fail "$name is not stitched flop to flop in a scan chain"
    continue
  }
  set scan_enable [[$inst findITerm SE] getNet]
  if { $scan_enable ne [[$driver findITerm SE] getNet] && $scan_enable ne [[[lindex $next 0] findITerm SE] getNet] } {
    fail "$name takes its scan enable from [$scan_enable getName], unlike its neighbours in the chain"
  }
  puts "check_registers: $name on [$clock getName] with $peers other registers of $unit, chained from\
        [$driver getName] to [[lindex $next 0] getName]"
}

if { $failures > 0 } {
  puts "check_registers: FAIL $failures faults"
  exit 1
}
puts "check_registers: PASS [llength $names] registers on leaves of their units' clock gates and in scan chains"
