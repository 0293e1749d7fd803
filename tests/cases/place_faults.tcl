# Placed design with one fault of each kind

# Name an input that the design lacks beside one that it has
set_input_delay -clock clk -max 430 [get_ports {enq_valid enq_priority}]

# Add an output that the constraints do not know
set block [ord::get_db_block]
set port [odb::dbBTerm_create [[$block findBTerm tx_valid] getNet] tx_valid_copy]
$port setIoType OUTPUT

# Turn one memory a quarter turn and open the supply pins of another
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}
[lindex $memories 0] setPlacementStatus PLACED
[lindex $memories 0] setOrient R90
foreach supply {VDD VSS} {
  [[lindex $memories 1] findITerm $supply] disconnect
}
