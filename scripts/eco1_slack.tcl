# Slack at the endpoints that ECO 1 touches

foreach name {LAYOUT_DEF FLOW_HOME CORNER} {
  if { ![info exists ::env($name)] } {
    puts "eco1_slack: FAIL $name is not set"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set layout_def $::env(LAYOUT_DEF)
set corner $::env(CORNER)
source $root/scripts/read_layout.tcl

# Report the worst setup and hold slack of one group of endpoints
proc group_slack { label pins } {
  if { [llength $pins] == 0 } {
    puts [format "eco1_slack: %-22s no endpoint" $label]
    return
  }
  set line [format "eco1_slack: %-22s" $label]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "eco1_slack: FAIL no timed path to $label"
      exit 1
    }
    append line [format " %s %7.1f ps" $kind [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
  puts "$line ([llength $pins] endpoints)"
}

source $root/scripts/admit_loads.tcl
group_slack "admit decision" [admit_load_pins [admit_loads]]
group_slack "refusal" [get_pins {u_admit.free_valid*/D u_admit.free_data*/D}]
group_slack "PORT_CFG read" [get_pins {u_regs.port_cfg_rd_q*/D}]
group_slack "minimum registers" [get_pins -quiet {u_regs.minimum_q*/D}]

# Show the worst path through the minimum term, where there is one
set term [get_pins -quiet eco1_u_admit.threshold_or_minimum/Y]
if { [llength $term] } {
  set paths [find_timing_paths -through $term -path_delay max -group_path_count 1]
  puts [format "eco1_slack: %-22s setup %7.1f ps" "through the minimum" [expr {[[lindex $paths 0] slack] * 1e12}]]
  report_checks -through $term -path_delay max -format full -digits 1
}
