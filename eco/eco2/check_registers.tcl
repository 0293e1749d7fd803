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

# Each new register is a scan flop on a leaf clock net of the register file, between two of its
# registers in a chain
set names [list {u_regs.miss_flag_q$_SDFFE_PP0P_}]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend names "u_regs.miss_port_q\\\[$bit\\\]\$_SDFFE_PP0P_"
}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "no register $name"
    continue
  }
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    fail "$name is a [[$inst getMaster] getName], not a scan flop"
    continue
  }

  # Clock: the net reaches registers of the register file that the change did not add
  set clock [[$inst findITerm CLK] getNet]
  set peers 0
  foreach peer [others $clock $inst CLK] {
    if { [string match u_regs.* [$peer getName]] && ![string match u_regs.miss_* [$peer getName]] } {
      incr peers
    }
  }
  if { $peers == 0 } {
    fail "$name is clocked by [$clock getName], which clocks no other register of the register file"
  }

  # Scan: the input comes from a flop's output and the output feeds one scan input
  set scan_in [[$inst findITerm SI] getNet]
  set driver ""
  foreach iterm [$scan_in getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set next [others [[$inst findITerm QN] getNet] $inst SI]
  if { $driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] || [llength $next] != 1 } {
    fail "$name is not stitched flop to flop in a scan chain"
    continue
  }
  set scan_enable [[$inst findITerm SE] getNet]
  if { $scan_enable ne [[$driver findITerm SE] getNet] && $scan_enable ne [[lindex $next 0] findITerm SE] } {
    fail "$name takes its scan enable from [$scan_enable getName], unlike its neighbours in the chain"
  }
  puts "check_registers: $name on [$clock getName] with $peers register file registers, chained from\
        [$driver getName] to [[lindex $next 0] getName]"
}

if { $failures > 0 } {
  puts "check_registers: FAIL $failures faults"
  exit 1
}
puts "check_registers: PASS [llength $names] registers on the register file's leaf clocks and in its scan chain"
