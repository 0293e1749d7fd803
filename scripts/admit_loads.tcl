# Loads of the admit decision

# The alpha field and the selected occupancy meet only in the threshold
# compare, so the endpoints that both reach are the register inputs and clock
# gate enables that the admit and refuse terms load, in every unit. Returns
# a dict from register group (bit indices as [*]) to its endpoint pins, and
# an empty dict when the seed registers are missing.
proc admit_loads { } {
  set alpha_q [get_pins -quiet -of_objects [get_cells -quiet u_regs.alpha_q*] -filter "direction == output"]
  set e1_occ_q [get_pins -quiet -of_objects [get_cells -quiet u_admit.e1_occ*] -filter "direction == output"]
  if { [llength $alpha_q] == 0 || [llength $e1_occ_q] == 0 } {
    return [dict create]
  }

  # Intersect the two fan-outs
  set occ_loads [dict create]
  foreach pin [get_fanout -from $e1_occ_q -endpoints_only -flat] {
    dict set occ_loads [get_full_name $pin] 1
  }
  set groups [dict create]
  foreach pin [get_fanout -from $alpha_q -endpoints_only -flat] {
    set name [get_full_name $pin]
    if { [dict exists $occ_loads $name] } {
      regsub {/[^/]+$} $name {} group
      regsub {\$.*} $group {} group
      regsub -all {\[[0-9]+\]} $group {[*]} group
      dict lappend groups $group $pin
    }
  }
  return $groups
}

# Flatten the groups into one list of pins
proc admit_load_pins { groups } {
  set pins {}
  dict for {group group_pins} $groups {
    lappend pins {*}$group_pins
  }
  return $pins
}
