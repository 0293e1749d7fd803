# Netlist from a layout

foreach name {NETLIST_DEF NETLIST_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "netlist_from_def: FAIL $name is not set"
    exit 1
  }
}
if { ![file readable $::env(NETLIST_DEF)] } {
  puts "netlist_from_def: FAIL cannot read $::env(NETLIST_DEF)"
  exit 1
}
file delete $::env(NETLIST_OUT)

# Read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(NETLIST_DEF)
puts "netlist_from_def: read $::env(NETLIST_DEF)"

# Leave out cells without signal pins, such as taps, fillers and decaps
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist_from_def: wrote $::env(NETLIST_OUT) without [llength $physical] physical cell types ([join $physical {, }])"
