# Clock tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/3_3_scan.odb
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# The platform's clock wire is an average at 51 ohm/um. The tree runs on
# M5 and above, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree. The tree builder puts SRAMs on a macro
# tree of their own that arrives well ahead of the registers, which would
# need hold buffers on every SRAM input. They go back on the register tree
# once it is built.
set block [ord::get_db_block]
set memory_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "is_clock"] {
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend memory_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $memory_clocks] SRAM clock pins taken off the tree"

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Nets of the tree below one clock net that drive registers
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven
# from the net above the nearest register leaf, so that it sits at the
# registers' depth without a long wire on a shared leaf. The pins take
# 25 fF each, hence the strong buffer.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memories [dict create]
foreach entry $memory_clocks {
  lassign $entry iterm net_name
  dict lappend memories [[$iterm getInst] getName] $entry
}
dict for {name entries} $memories {
  lassign [lindex $entries 0] first net_name
  lassign [lrange [$first getAvgXY] 1 2] x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [lrange [$driver getAvgXY] 1 2] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  # A leaf driven straight by a clock gate feeds the buffer itself.
  set input [[$best getInst] findITerm A]
  set parent [expr {$input eq "NULL" ? [$best getNet] : [$input getNet]}]
  set buffer_name "clock_leaf_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set leaf_net [odb::dbNet_create $block ${buffer_name}_clock]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $entries {
    [lindex $entry 0] connect $leaf_net
  }

  # Beside the pins, outside the macro's keep-out; detailed placement
  # legalizes it.
  set macro_box [[$first getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {int($x + $side * 2 * $dbu)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.1f um from the nearest leaf" $buffer_name $name \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Time the scan and BIST paths with the mission paths at the core period,
# so that one repair covers every mode, hold in shift included.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]

# Scan outputs leave through the chain's lockup latch, half a cycle after
# the launch, and the tester strobes them at the shift rate only. Repair
# leaves their setup alone. Sign-off times them in every mode.
set_false_path -setup -to [get_ports scan_out*]

# No hold buffer on the histogram macros' write data. Those nets close the
# one-cycle update loop, so hold is repaired on the forwarding register and
# BIST data branches ahead of the merge instead.
if {[info exists ::env(HOLD_KEEP_PINS)]} {
  set kept [get_nets -of_objects [get_pins $::env(HOLD_KEEP_PINS)]]
  set_dont_touch $kept
  puts "cts: [llength $kept] nets kept from hold repair"
}

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_skew -digits 1
report_clock_latency -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

global_connect
check_supplies

write_db $::env(RESULTS)/4_cts.odb
