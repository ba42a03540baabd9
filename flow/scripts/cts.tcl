# Clock tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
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

# Hardened blocks off the tree too. Their registers sit behind their own
# tree, so each block's clock pin is hung later on a tree net that arrives
# that much ahead of the top's registers.
set block_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend block_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $block_clocks] block clock pins taken off the tree"

# At the top, the lockup latch at the end of each chain stands at its
# scan_out port, on the south edge far from its gated branch: on the tree
# it sat on a leaf stretched out to it, 80 ps after the registers' mean
# (build T5), where the port budgets allow 47 ps. Its clock pin goes on a
# spine of its own once the tree is built.
set lockup_clocks {}
foreach inst [expr {[info exists ::env(BALANCE_GATES)] ? [$block getInsts] : {}}] {
  if {[regexp {^scan_lockup_[0-9]+$} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend lockup_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $lockup_clocks] chain-end lockup clock pins taken off the tree"

# Clock gates at the top at a strength that drives the first buffer of
# their subtree without a slow edge. Synthesis maps every gate to ICGx1.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [expr {[info exists ::env(BALANCE_GATES)] ? [$block getInsts] : {}}] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
  }
}

# Levels balanced across the clock gate: without it the registers on the
# free clock sat 150 ps ahead of those behind the gate.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Stray sinks: a register that the tree builder hung on a leaf more than
# 30 um away goes to the nearest leaf of the same tree, where that is 10 um
# nearer. One phase-detect flop of the top sat 130 um from its leaf and saw
# 90 ps of clock slew at TT. A register can also hang on a branch net, one
# that feeds the tree's leaf buffers (a net that the builder's own repair
# split): a streamer flop of the top sat 118 um from the branch's driver
# and saw 176 ps of clock slew at TT. It is measured from that driver in
# the same way.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
set sink_nets {}
foreach net [$block getNets] {
  set tree {}
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> name]} {
    set tree $name
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$iterm getInst] getName] -> name]} {
        set tree $name
        break
      }
    }
  }
  if {$tree eq {} || ![dict exists $leaves $tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sink_nets [list $tree $net {*}[[$iterm getInst] getLocation]]
      break
    }
  }
}
set strays 0
foreach sink_net $sink_nets {
  lassign $sink_net tree net leaf_x leaf_y
  set nets [dict get $leaves $tree]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= 30 * $dbu} {
      continue
    }
    set best $net
    set best_distance [expr {$distance - 10 * $dbu}]
    foreach other $nets {
      lassign $other other_net other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr strays
    }
  }
}
puts "cts: $strays stray sinks moved to a nearer leaf of their tree"

# Tree buffers go to the centre of their sinks where they ended up more
# than 20 um from it. One leaf buffer of the top sat 70 um from its seven
# flops, which saw 86 ps of clock slew at TT. At the top only leaf buffers
# move, since the first buffer below a clock gate, moved away from the
# gate, left the gate's output on a long wire (134 ps and 244 ps of slew).
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set leaf 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf && [info exists ::env(BALANCE_GATES)]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 20 * $dbu} {
    $inst setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    incr moved
  }
}
detailed_placement
puts "cts: $moved tree buffers moved to their sinks' centre"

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

# At the top, the gated branches are balanced to the free clock. The
# slice's one gate holds nearly all its registers and is left where the
# tree builder put it.
proc gated_mean {net} {
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$master isBlock]} {
        set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Registers on the free clock, which the gated branches are balanced to
proc subtree_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![$master isBlock]} {
        lappend pins [get_full_name [get_pins [$iterm getName]]]
      }
    }
  }
  return $pins
}

proc free_clock_mean {gates} {
  set gated [dict create]
  foreach gate $gates {
    foreach pin [subtree_pins [[$gate findITerm GCLK] getNet]] {
      dict set gated $pin 1
    }
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $gated $name] || ![regexp {^(SDF|DFF|DLL|DHL)} $cell]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : [mean_clock_arrival clk slow]}]
}

# Long branch nets and late branches first, so that the gates are balanced
# on the mended trees
if {[info exists ::env(BALANCE_GATES)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  split_long_branches clk 100
  raise_late_branches clk 35 20
}

# Each gate moves up the tree while its registers are late against those
# on the free clock, or gets delay buffers in front while they are early.
# The tree builder balances levels, not delays, and left the gated branches
# from 100 ps behind (the streamer's) to 30 ps ahead of the free clock.
set gates {}
foreach inst [expr {[info exists ::env(BALANCE_GATES)] ? [$block getInsts] : {}}] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set gate_delay [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst $gates {
  set clock_input [$inst findITerm CLK]
  set gated [[$inst findITerm GCLK] getNet]
  set reference [free_clock_mean $gates]
  set excess [expr {[gated_mean $gated] - $reference}]
  set levels 0
  while {$excess > 20 && $levels < 8} {
    set source [driver_of [$clock_input getNet]]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set current [$clock_input getNet]
    set higher [[[$source getInst] findITerm A] getNet]
    $clock_input disconnect
    $clock_input connect $higher
    estimate_parasitics -placement
    set trial [expr {[gated_mean $gated] - [free_clock_mean $gates]}]
    if {abs($trial) >= abs($excess)} {
      $clock_input disconnect
      $clock_input connect $current
      break
    }
    set excess $trial
    incr levels
  }
  set delays 0
  lassign [$inst getLocation] gate_x gate_y
  while {$excess < -10 && $delays < 6} {
    set current [$clock_input getNet]
    set stage [odb::dbInst_create $block $gate_delay "clock_gate_delay_[string map {. _} [$inst getName]]_$delays"]
    set stage_net [odb::dbNet_create $block "clock_gate_delay_[string map {. _} [$inst getName]]_${delays}_clock"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $current
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $gate_x [expr {$gate_y + (1 + $delays) * $dbu}]
    $stage setPlacementStatus PLACED
    $clock_input disconnect
    $clock_input connect $stage_net
    estimate_parasitics -placement
    set trial [expr {[gated_mean $gated] - [free_clock_mean $gates]}]
    if {abs($trial) >= abs($excess)} {
      $clock_input disconnect
      $clock_input connect $current
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      estimate_parasitics -placement
      break
    }
    set excess $trial
    incr delays
  }
  puts [format "cts: %s %d levels up, %d delay buffers, its registers %.1f ps from the free clock's" \
    [$inst getName] $levels $delays $excess]
}
estimate_parasitics -placement

# Each SRAM gets a leaf buffer of its own beside its clock pins, so that no
# register leaf carries the pins' 25 fF and a long wire. The buffer is fed
# from the nearest register leaf's parent net, or from a net further up
# where that brings the SRAM nearer the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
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
  # Six um out from the pins, clear of the rows' ends at the macro's
  # keep-out, where the rails are fed from one side only. At 2 um the
  # slice's worst static drop (0.51%) was at these buffers.
  set macro_box [[$first getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {int($x + $side * 6 * $dbu)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED

  # Up the tree while that brings the SRAM nearer the mean
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set clock_pin [get_full_name [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]]
  set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
  set levels 0
  while {$levels < 4} {
    set driver [driver_of $parent]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set higher [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $higher
    estimate_parasitics -placement
    set trial [get_property [get_pins $clock_pin] arrival_max_rise]
    if {abs($trial - $mean) >= abs($arrival - $mean)} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent
      break
    }
    set parent $higher
    set arrival $trial
    incr levels
  }

  # At the top, delay buffers in front while the SRAM is early. The top's
  # SRAMs set the earliest clock arrival of the level, 45 ps ahead of its
  # registers.
  set delays 0
  set slow_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$buffer getLocation] buffer_x buffer_y
  while {[info exists ::env(BALANCE_GATES)] && $mean - $arrival > 10 && $delays < 4} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    set stage [odb::dbInst_create $block $slow_buffer "${buffer_name}_delay$delays"]
    set stage_net [odb::dbNet_create $block "${buffer_name}_delay${delays}_clock"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $source
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $buffer_x [expr {$buffer_y + (1 + $delays) * $dbu}]
    $stage setPlacementStatus PLACED
    $input disconnect
    $input connect $stage_net
    estimate_parasitics -placement
    set trial [get_property [get_pins $clock_pin] arrival_max_rise]
    if {abs($trial - $mean) >= abs($arrival - $mean)} {
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      break
    }
    set arrival $trial
    incr delays
  }
  puts [format "cts: %s on %s from %s, %.1f um from the nearest leaf, %d levels up, at %.1f ps against a mean of %.1f" \
    $buffer_name $name [$parent getName] [expr {$best_distance / double($dbu)}] $levels $arrival $mean]
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Block clock pins. A block's registers sit its own latency behind its
# pin, about as deep as the top's whole tree, so each block gets a buffered
# spine of its own from the clock port, and the top's tree is delayed at
# its root until its registers' mean matches the blocks'. Delay buffers
# near the pins even out the spines.
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc add_stage {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[lmap value $location {expr {int($value)}}]
  $inst setPlacementStatus PLACED
  return $net
}

if {[llength $block_clocks]} {
  set handle [open $::env(BLOCK_CLOCK)]
  set inside [string trim [read $handle]]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set delay [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMax] + 2 * $dbu}]

  # The top tree's own loads on the port net, which the root delay goes in
  # front of
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }

  # Spines, a strong buffer at the port and then every 40 um
  set pins {}
  foreach entry $block_clocks {
    lassign $entry iterm root_name
    set inst_name [[$iterm getInst] getName]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set y [expr {$y - 2 * $dbu}]
    set length [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / 40.0)))}]
    set net $port_net
    for {set k 0} {$k < $count} {incr k} {
      set fraction [expr {double($k) / $count}]
      set net [add_stage $strong "clock_spine_${inst_name}_$k" $net \
        [list [expr {$port_x + $fraction * ($x - $port_x)}] [expr {$port_y + $fraction * ($y - $port_y)}]]]
    }

    # A strong buffer at the pin itself, so that the block's clock arrives
    # with the small slew that its timing view was written at
    set net [add_stage $strong "clock_spine_${inst_name}_pin" $net [list $x $y]]
    $iterm connect $net
    set entry [[$block findInst "clock_spine_${inst_name}_pin"] findITerm A]
    lappend pins [list $entry $inst_name [$entry getNet] $x $y]
  }
  estimate_parasitics -placement
  set latest 0
  foreach pin $pins {
    set latest [expr {max($latest, [pin_arrival [lindex $pin 1]/clk])}]
  }

  # Even out the spines, to the latest or later where the top's tree is
  # already deeper than the blocks'
  set pin_target [expr {max($latest, [mean_clock_arrival clk slow] - $inside)}]
  foreach pin $pins {
    lassign $pin iterm inst_name net x y
    set arrival [pin_arrival $inst_name/clk]
    set count 0
    while {$pin_target - $arrival > 8 && $count < 16} {
      $iterm disconnect
      set net [add_stage $delay "clock_spine_${inst_name}_delay$count" $net [list $x [expr {$y - (2 + $count) * $dbu}]]]
      $iterm connect $net
      incr count
      estimate_parasitics -placement
      set arrival [pin_arrival $inst_name/clk]
    }
    puts [format "cts: %s clock pin at %.1f ps after %d delay buffers" $inst_name $arrival $count]
  }

  # Root delay of the top's own tree. A strong buffer drives the tree's
  # root net, and delay buffers go in front of it: a delay buffer that
  # drove the root net itself gave it 116 ps of slew. The target sits
  # ROOT_ALLOWANCE ps ahead of the blocks' registers, since the routed top
  # read its own registers later against the routed slices than this
  # estimate does (flat skew: 34 ps in build T2, and 13 ps more in build T4
  # on an allowance of 30).
  set allowance [expr {[info exists ::env(ROOT_ALLOWANCE)] ? $::env(ROOT_ALLOWANCE) : 0}]
  set target [expr {$pin_target + $inside - $allowance}]
  set root_net [add_stage $strong "clock_root_driver" $port_net [list $port_x $port_y]]
  foreach load $tree_loads {
    $load disconnect
    $load connect $root_net
  }
  set root_input [[$block findInst clock_root_driver] findITerm A]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set count 0
  while {$target - $mean > 8 && $count < 24} {
    set source [$root_input getNet]
    $root_input disconnect
    $root_input connect [add_stage $delay "clock_root_delay$count" $source [list $port_x [expr {$port_y + (1 + $count) * $dbu}]]]
    incr count
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
  }
  puts [format "cts: blocks' registers at %.1f ps (pins %.1f, %.1f inside), top registers at %.1f after %d root delay buffers" \
    $target $pin_target $inside $mean $count]
  detailed_placement
}

# Chain-end lockups. The latches of one gated branch stand together at
# their ports; they get a spine of strong buffers every 40 um from the root
# net of the top's tree, then delay buffers, each measured as it is added,
# while they are ahead of the registers' mean late arrival. A spine from
# the pd gate's own output came 81 ps late (build T6's tree step), since
# the pd branch ends 200 um from the ports. The clock gates pass the clock
# in test mode, so in shift and capture a latch on the free clock sees the
# same edges as its last flop.
proc lockup_spine {name source pins x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [lrange [[driver_of $source] getAvgXY] 1 2] from_x from_y
  set length [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($length / 40.0))}]
  set stages {}
  set net $source
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    set net [add_stage $strong "clock_lockup_spine_${name}_$k" $net \
      [list [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($y - $from_y)}]]]
    lappend stages "clock_lockup_spine_${name}_$k"
  }
  set net [add_stage $strong "clock_leaf_lockup_$name" $net [list $x $y]]
  lappend stages "clock_leaf_lockup_$name"
  foreach iterm $pins {
    $iterm connect $net
  }
  return $stages
}

# Late clock arrival, the slow corner's, of the group and of every register
# of clk. The tree step has the slow and fast corners loaded, so a pin's
# early arrival is the fast corner's: build T8 took the group midway
# between the slow late and the fast early arrival and put the latches
# 100 ps late. Build T6 compared their late arrival with sign-off's mean,
# which is midway between early and late, and put them 38 ps ahead of the
# registers' late mean, 10 ps ahead of every other register in flat timing.
proc group_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc late_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set lockup_groups [dict create]
foreach entry $lockup_clocks {
  lassign $entry iterm net_name
  dict lappend lockup_groups $net_name $iterm
}
dict for {net_name pins} $lockup_groups {
  set name [string map {. _ [ _ ] _} $net_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  estimate_parasitics -placement
  set mean [late_register_mean]
  set root [$block findNet clock_root_driver_clock]
  if {$root eq "NULL"} {
    error "no root net clock_root_driver_clock for the chain-end lockups of $net_name"
  }
  set stages [lockup_spine $name $root $pins $x $y]
  estimate_parasitics -placement
  set arrival [group_arrival $pins]

  # Delay buffers in front of the leaf while the latches are early
  set leaf_input [[$block findInst clock_leaf_lockup_$name] findITerm A]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set delays 0
  while {$mean - $arrival > 8 && $delays < 12} {
    set source [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect [add_stage $delay_master "clock_lockup_delay_${name}_$delays" $source \
      [list $x [expr {$y + (1 + $delays) * $dbu}]]]
    estimate_parasitics -placement
    set arrival [group_arrival $pins]
    incr delays
  }
  puts [format "cts: %d chain-end lockups of %s from %s, %d spine buffers, %d delay buffers, at %.1f ps late against the registers' %.1f" \
    [llength $pins] $net_name [$root getName] [expr {[llength $stages] - 1}] $delays $arrival $mean]
}

# Leaf slew with margin under the limit
if {[info exists ::env(BALANCE_GATES)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  estimate_parasitics -placement
  split_slow_leaves 40
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: registers' mean at %.1f ps" [mean_clock_arrival clk slow]]
}

# Time the scan and BIST paths with the mission paths at the core period,
# so that one repair covers every mode, hold in shift included.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]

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

# Setup to 20 ps, above the 15 ps that each level keeps at sign-off. At 10
# the slice's clock-gate enable from bist_mode_q, which meets the root
# gate's early clock, signed off at +14.2 ps in capture mode.
repair_timing -setup -setup_margin 20 -repair_tns 100
# The kit's hold delay cells, barred with every *xp* cell by the platform,
# are freed for hold repair alone. One HB4xp67 gives about 34 ps at FF,
# where a BUFx2 gives 13, so it stands in for a string of buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
hold_cells_snapshot
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
hold_cells_record 4_cts "repair_timing -hold -hold_margin $::env(HOLD_MARGIN)"
set_dont_use $delay_cells

detailed_placement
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
