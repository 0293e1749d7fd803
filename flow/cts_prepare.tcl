# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ly [[$block getCoreArea] yMin]

# Take the memories' clock pins off the tree, to hang them ahead of their input registers once it is built.
# Each keeps the gate that drove it, or none for the clock port.
set ::memory_clock_pins {}
set ::memory_clock_gates [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 } {
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
          set gate [[$driver getInst] getName]
        }
      }
      dict set ::memory_clock_gates "[$inst getName]/[[$iterm getMTerm] getName]" $gate
      $iterm disconnect
      lappend ::memory_clock_pins $iterm
    }
  }
}
utl::info FLW 941 "Took [llength $::memory_clock_pins] memory clock pins off the tree."

# Sort the core clock's loads into the coarse clock gates and the ungated branch. Other gates on the clock pin,
# which synthesis infers for a few registers, hang on the ungated branch like the gates below a coarse gate, since
# their enables come from the ports and cannot lose a whole tree's insertion delay. Where no gate matches the coarse
# gates' name, every gate on the pin is a coarse gate.
set clock_port [$block findBTerm clk]
set pin_x [[[lindex [$clock_port getBPins] 0] getBBox] xCenter]
set gates {}
set port_gates {}
set register_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend register_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  } elseif { [string match $::env(CQM_COARSE_GATES) [$inst getName]] } {
    lappend gates $inst
  } else {
    lappend port_gates $inst
  }
}
if { $gates eq {} } {
  set gates $port_gates
  set port_gates {}
}
foreach inst $port_gates {
  lappend register_pins [sta::find_pin "[$inst getName]/CLK"]
}

# Drive the coarse gates and the ungated branch from one root buffer at the clock pin
set root [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $::env(CQM_CLOCK_ROOT_CELL) \
  -buffer_name clk_root -net_name clk_root \
  -location [list [expr {$pin_x / double($dbu)}] [expr {$core_ly / double($dbu) + 1.0}]]]
set free [insert_buffer -load_pins $register_pins -buffer_cell $::env(CQM_CLOCK_ROOT_CELL) \
  -buffer_name clk_free -net_name clk_free \
  -location [list [expr {$pin_x / double($dbu)}] [expr {$core_ly / double($dbu) + 2.5}]]]
set root [$block findInst [expr {[catch { $root getName } name] ? [get_name $root] : $name}]]
set free [$block findInst [expr {[catch { $free getName } name] ? [get_name $free] : $name}]]

# Set the coarse gates in rows beside the root, so that each sits right below it
set index 0
foreach inst $gates {
  set x [expr {$pin_x + (($index % 12) - 6) * 2.0 * $dbu}]
  set y [expr {$core_ly + (4.0 + ($index / 12) * 1.08) * $dbu}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr index
}
utl::info FLW 940 "Put [llength $gates] coarse clock gates and the ungated branch below the root buffer,\
  and [llength $port_gates] other gates on the ungated branch."

# Give the registers of the ungated branch or of a gate that also drive lower gates a branch buffer of their own
# amid them, so that their padding leaves the lower gates' branches alone. The buffer is a sink of the gate's tree,
# like the lower gates, and drives a tree of its own.
proc centre { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

set ::clock_branch_cells [dict create]
set all_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend all_gates $inst
  }
}
foreach inst [list $free {*}$all_gates] {
  set lower 0
  set iterms {}
  set pins {}
  set output [expr {$inst eq $free ? "Y" : "GCLK"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      incr lower
    } else {
      lappend iterms $iterm
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $lower == 0 || $pins eq {} } {
    continue
  }
  set branch [insert_buffer -load_pins $pins -buffer_cell $::env(CQM_CLOCK_BRANCH_CELL) \
    -buffer_name clk_branch -net_name clk_branch -location [centre $iterms]]
  set branch [$block findInst [expr {[catch { $branch getName } name] ? [get_name $branch] : $name}]]
  dict set ::clock_branch_cells [expr {$inst eq $free ? "free" : [$inst getName]}] [$branch getName]
}

# Likewise give the register interface clock's registers a branch buffer when gates share its pin
set axi_port [$block findBTerm axi_clk]
set axi_gates 0
set iterms {}
set pins {}
foreach iterm [[$axi_port getNet] getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    incr axi_gates
  } else {
    lappend iterms $iterm
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
if { $axi_gates > 0 && $pins ne {} } {
  set branch [insert_buffer -load_pins $pins -buffer_cell $::env(CQM_CLOCK_BRANCH_CELL) \
    -buffer_name clk_branch -net_name clk_branch -location [centre $iterms]]
  set branch [$block findInst [expr {[catch { $branch getName } name] ? [get_name $branch] : $name}]]
  dict set ::clock_branch_cells axi_clk [$branch getName]
}
utl::info FLW 943 "[expr {[llength $all_gates] - [llength $gates]}] clock gates below the coarse ones or on axi_clk,\
  [dict size $::clock_branch_cells] register branches beside a gate or port."

detailed_placement
foreach inst [list $root $free {*}$gates] {
  $inst setPlacementStatus FIRM
}

# Set each lower clock gate of a port register at the mean place of its registers. The placer puts such a gate
# near its enable logic, and a gate far from its registers took three buffer levels to reach port registers on
# the die's far side, 66 ps behind the clock's mean against a port budget of 53 ps. Gate enables have hundreds of
# ps to spare, so the longer enable wire costs nothing.
proc is_register { inst } {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
proc port_registers { } {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|axi_clk|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]]
         || [$bterm getNet] eq "NULL" } {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while { [llength $queue] > 0 } {
      set queue [lassign $queue net]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $forward == [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_register $inst] } {
          dict set found [$inst getName] $inst
        } elseif { ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] } {
          foreach next [$inst getITerms] {
            if { $forward == [$next isOutputSignal] && [$next getNet] ne "NULL" && ![[$next getNet] isSpecial] } {
              lappend queue [$next getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}
set port_gates [dict create]
foreach inst [port_registers] {
  foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
    set gate [$driver getInst]
    if { [$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
         && ![string match $::env(CQM_COARSE_GATES) [$gate getName]] } {
      dict set port_gates [$gate getName] $gate
    }
  }
}
dict for {name gate} $port_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count > 0 } {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
utl::info FLW 944 "Set [dict size $port_gates] clock gates of port registers at the mean place of their registers."

# Build a tree below the ungated branch, each gate, each register branch and the register interface clock,
# and none above them
set ::clock_root_cells [list [$root getName] [$free getName]]
set ::clock_free_net [[[$free findITerm Y] getNet] getName]
set tree_nets [list $::clock_free_net]
foreach inst $all_gates {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
dict for {gate name} $::clock_branch_cells {
  lappend tree_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
}
lappend tree_nets [[[$block findBTerm axi_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable \
  -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
utl::info FLW 942 "Trees on [llength $tree_nets] nets."
