# Scan chain trace

foreach name {SCAN_DEF SCAN_TABLE FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "scan_chains: FAIL $name is not set"
    exit 1
  }
}
if { ![file readable $::env(SCAN_DEF)] } {
  puts "scan_chains: FAIL cannot read $::env(SCAN_DEF)"
  exit 1
}
file delete $::env(SCAN_TABLE)
set chains 16

# Read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
puts "scan_chains: read $::env(SCAN_DEF)"

# Follow a net through buffers and inverters to the next scan input, lockup latch or scan port.
# Each result is {kind object inversions}.
proc scan_loads { net inversions } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend found [list flop $inst $inversions]
    } elseif { [string match DLL* $master] && $pin eq "D" } {
      lappend found [list latch $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
set failures 0
set chained 0
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    puts "scan_chains: FAIL scan_in\[$chain\] is missing or open"
    incr failures
    continue
  }
  set net [$scan_in getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while { $end eq "" } {
    set loads [scan_loads $net $inversions]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
    }
    if { $net eq "NULL" } {
      set end "an open output after $flops flops"
    }
  }
  if { $end ne "scan_out\[$chain\]" } {
    puts "scan_chains: FAIL chain $chain ends at $end"
    incr failures
    continue
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts "scan_chains: chain $chain, $flops flops, $latches lockup latches, $inversions inversions, output $polarity"
  lappend table "$chain $flops [expr {$inversions % 2}] $latches"
  incr chained $flops
}

# Count the scan flops outside the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "scan_chains: $chained of $scan_flops scan flops are in the $chains chains"
if { $chained != $scan_flops } {
  puts "scan_chains: FAIL [expr {$scan_flops - $chained}] scan flops are outside the chains"
  incr failures
}
if { $failures > 0 } {
  exit 1
}

# Write one line per chain: chain, flops, output inversion, lockup latches
set channel [open $::env(SCAN_TABLE) w]
puts $channel [join $table "\n"]
close $channel
puts "scan_chains: wrote $::env(SCAN_TABLE)"
