# Input port buffers

# Buffer every input port that drives logic other than registers. The placer's
# port buffering leaves out a port whose load already lies near it, and a port
# that meets a gate without a buffer breaks the rule that each port sees one
# known load.
set block [ord::get_db_block]
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Collect the clock sources, which the tree builder drives
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0 } {
    continue
  }

  # Find a load that is neither a buffer, an inverter nor a register
  set drives_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] || [regexp {^(BUF|INV)} [$master getName]] } {
      continue
    }
    set drives_logic 1
  }
  if { $drives_logic } {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -buffer_name port_buffer
    lappend buffered $name
  }
}
utl::info FLW 936 "Buffered [llength $buffered] input ports that drove logic: $buffered"
