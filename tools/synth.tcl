# Calendar queue manager synthesis

# The make include passes every path and setting through the environment.
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synthesis of $top into $out"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, first Vt first, macros last
read_liberty {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)

# Read the technology for wire estimates
set tags [dict create LVT L RVT R SLVT SL]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $tags $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's usual cells and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Free the clock gate that the wrapper instantiates
set primary [dict get $tags [lindex $::env(VT_LIST) 0]]
unset_dont_use ICGx1_ASAP7_75t_$primary

# Take registers from the first Vt only, so that the scan swap and the clock tree see one flavour
foreach vt [lrange $::env(VT_LIST) 1 end] {
    set tag [dict get $tags $vt]
    set_dont_use -quiet [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag ICG*_ASAP7_75t_$tag]
}

# Infer word gates below the units' own gates, for enables that at least 8 bits share
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_$primary -min_bits 8
}

# Freeze the registers as written
set_reset_inputs {rst_n axi_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules so that cells can be counted by unit
set_keep_hierarchy -all -across

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Write the reference for the equivalence check
write_reference -findings $out/ref.findings $out/ref.v

# Build
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_self_check

# Count cells by module before the netlist is flattened
report_cell_usage > $out/modules.txt

# Write the netlist, the flow's constraints and the reports
write_netlist -flat -paths $out/$top.v
file copy -force $::env(SDC_FILE) $out/$top.sdc
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/worst_endpoints.txt
report_checks -path_count 5 > $out/worst_paths.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv
puts "netlist written to $out/$top.v"
