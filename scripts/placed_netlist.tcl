# Netlists of the placed design

foreach name {RESULTS_DIR NETLIST_STAGE NETLIST_OUT NETLIST_NO_SCAN} {
  if { ![info exists ::env($name)] } {
    puts "placed_netlist: FAIL $name is not set"
    exit 1
  }
}
set database $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
if { ![file readable $database] } {
  puts "placed_netlist: FAIL cannot read $database"
  exit 1
}
file delete $::env(NETLIST_OUT) $::env(NETLIST_NO_SCAN)

read_db $database
puts "placed_netlist: read $database"
set block [ord::get_db_block]

# Leave out cells without signal pins, such as taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $physical [$master getName]] >= 0 } {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0 } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "placed_netlist: wrote $::env(NETLIST_OUT) without [join $physical {, }]"

# Drop the scan outputs for the copy that is compared with the RTL, which ties them low
set removed 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if { $removed != 16 } {
  puts "placed_netlist: FAIL found $removed scan outputs, expected 16"
  exit 1
}
write_verilog -remove_cells $physical $::env(NETLIST_NO_SCAN)
puts "placed_netlist: wrote $::env(NETLIST_NO_SCAN) without the 16 scan outputs"
