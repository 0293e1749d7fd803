# Setup slack at the admission decision

# The guaranteed-minimum change ORs one term into the admit decision, so the
# reserve is read at the registers that the decision loads: the port
# occupancies, the free count, the allocator's next index and the first list
# update stage.
foreach name {LAYOUT_DEF FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "admit_slack: FAIL $name is not set"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set layout_def $::env(LAYOUT_DEF)
set corner slow
source $root/scripts/read_layout.tcl

# The reserve is the plan's 60 ps; a test case raises it to see the check fail.
set reserve_ps 60.0
if { [info exists ::env(ADMIT_RESERVE_PS)] } {
  set reserve_ps $::env(ADMIT_RESERVE_PS)
}
set groups [dict create \
  occupancy {u_admit.occ*} \
  free_count {u_alloc.free_count*} \
  alloc_index {u_alloc.alloc_index*} \
  list_update {u_link.e2_*}]

set worst ""
dict for {group pattern} $groups {
  set pins [get_pins -quiet "$pattern/D"]
  if { [llength $pins] == 0 } {
    puts "admit_slack: FAIL no register matches $pattern"
    exit 1
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "admit_slack: FAIL no timed path to $pattern"
    exit 1
  }
  set slack_ps [expr {[[lindex $paths 0] slack] * 1e12}]
  puts [format "admit_slack: %-12s worst setup slack %7.1f ps (%d endpoints)" $group $slack_ps [llength $pins]]
  if { $worst eq "" || $slack_ps < $worst } {
    set worst $slack_ps
  }
}

puts [format "FIGURE admit_setup_slack_ps %.1f" $worst]
if { $worst < $reserve_ps } {
  puts [format "admit_slack: FAIL %.1f ps is below the %.0f ps reserve" $worst $reserve_ps]
  exit 1
}
puts "admit_slack: PASS"
