# Setup slack at the admission decision

# The guaranteed-minimum change ORs one term into the admit decision, so the
# reserve is read at every register input and clock gate enable that the
# decision loads.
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

# Find the decision's loads
source $root/scripts/admit_loads.tcl
set groups [admit_loads]
if { [dict size $groups] == 0 } {
  puts "admit_slack: FAIL no alpha or selected occupancy register found"
  exit 1
}

# Registers that the RTL feeds from the decision, each of which must be among the loads
foreach group {u_admit.occ[*] u_admit.e1_occ[*] u_admit.free_valid u_alloc.free_count[*] u_link.e2_valid
               u_txsel.issue_mask_q[*] u_txsel.cand_valid_q[*]} {
  if { ![dict exists $groups $group] } {
    puts "admit_slack: FAIL the decision reaches no $group"
    exit 1
  }
}

# Report each group, then the worst path over all
# Keep the worst path's pins at once, since the next search frees the path.
set worst ""
set worst_start ""
set loads {}
dict for {group pins} $groups {
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if { $path eq "" } {
    puts "admit_slack: FAIL no timed path to $group"
    exit 1
  }
  set slack_ps [expr {[$path slack] * 1e12}]
  puts [format "admit_slack: %-36s %4d endpoints, worst setup slack %7.1f ps" $group [llength $pins] $slack_ps]
  if { $worst eq "" || $slack_ps < $worst } {
    set worst $slack_ps
    set worst_end [$path pin]
    foreach pin [lreverse [[$path path] pins]] {
      if { [get_property $pin is_register_clock] } {
        set worst_start [get_full_name $pin]
        break
      }
    }
  }
  lappend loads {*}$pins
}
puts [format "admit_slack: %d endpoints in %d groups, worst at %s from %s" [llength $loads] [dict size $groups] \
        [get_full_name $worst_end] $worst_start]
report_checks -to $worst_end -path_delay max -format full_clock_expanded -digits 1

puts [format "FIGURE admit_setup_slack_ps %.1f" $worst]
if { $worst < $reserve_ps } {
  puts [format "admit_slack: FAIL %.1f ps is below the %.0f ps reserve" $worst $reserve_ps]
  exit 1
}
puts "admit_slack: PASS"
