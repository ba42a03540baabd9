# Leaf slew repair after the tree, sourced by cts.tcl

# Clock leaves: nets driven by a tree buffer that clock registers, latches
# or memories directly
proc clock_leaf_nets {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clock_leaf_* $name]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [get_pins [$iterm getName]]
    }
  }
  return $sinks
}

proc leaf_slew {net} {
  set worst 0.0
  foreach pin [leaf_sinks $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Leaves above the slew target get a second buffer for the half of their
# sinks on the far side, each buffer at the centre of its own sinks. The
# clock pin limit is 60 ps at TT, and the target is set at the slow corner,
# where slews are larger, so that the routed tree keeps margin.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [clock_leaf_nets] {
    if {[leaf_slew $net] <= $limit} {
      continue
    }
    set buffer [[driver_of $net] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }

    # Cut across the longer side of the sinks' box
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]

    set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink [lrange $sorted $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $twin_net
    }
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] inst [list $buffer $twin] {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $part {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      $inst setLocation [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  estimate_parasitics -placement
  puts [format "cts: %d leaves above %.0f ps of slew split in two" $split $limit]
}

# Late branches of the core clock, raised one level at a time. The tree
# builder balances levels, not delays, and a branch that reaches far from
# its parent arrives late: in the release build of b101374 the stream
# branch's west leaves hung 150 um from their parent, behind a long-wire
# buffer, and their registers came 63 ps after the top's late mean, which
# set the flat skew (107.4 ps against 100). A branch is raised when all its
# registers arrive after the mean and the latest more than LATE ps after it:
# its buffer's input goes to the net that feeds its driver. The move stays
# where its latest register comes earlier and its earliest no more than
# EARLY ps ahead of the mean, so that a raised branch doesn't become the
# level's earliest. Branches above a clock gate keep their place, since a
# gate's registers are balanced to the free clock afterwards. Arrivals are
# the late ones of the slow corner, with the placement's parasitics.

# Tree buffers of one clock, shallowest first, from its port through clock
# gates
proc clock_tree_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend buffers $inst
        }
      } elseif {[string match ICG* $master]} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $buffers
}

# Late arrivals at the register clock pins below one buffer, or an empty
# list where a clock gate lies below it
proc branch_arrivals {inst} {
  set arrivals {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[string match ICG* $master]} {
        return {}
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc raise_late_branches {port late early} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set all {}
  foreach pin [all_registers -clock_pins -clock $port] {
    if {[regexp {^(SDF|DFF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set raised 0
  foreach inst [clock_tree_buffers $port] {
    set levels 0
    while {$levels < 2} {
      set arrivals [branch_arrivals $inst]
      if {![llength $arrivals]} {
        break
      }
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      if {$first <= $mean || $last - $mean <= $late} {
        break
      }
      set input [$inst findITerm A]
      set current [$input getNet]
      set source [driver_of $current]
      if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set higher [[[$source getInst] findITerm A] getNet]
      $input disconnect
      $input connect $higher
      estimate_parasitics -placement
      set trial [branch_arrivals $inst]
      set trial_first [tcl::mathfunc::min {*}$trial]
      set trial_last [tcl::mathfunc::max {*}$trial]
      if {$trial_last >= $last - 2 || $mean - $trial_first > $early} {
        $input disconnect
        $input connect $current
        estimate_parasitics -placement
        puts [format "cts: %s kept on %s: its %d registers %.1f to %.1f ps, %.1f to %.1f a level up (mean %.1f)" \
          [$inst getName] [$current getName] [llength $arrivals] $first $last $trial_first $trial_last $mean]
        break
      }
      puts [format "cts: %s raised from %s to %s: its %d registers %.1f to %.1f ps, now %.1f to %.1f (mean %.1f)" \
        [$inst getName] [$current getName] [$higher getName] [llength $arrivals] $first $last $trial_first $trial_last $mean]
      incr levels
      incr raised
    }
  }
  puts [format "cts: %d late branches raised a level, registers' late mean %.1f ps" $raised $mean]
}

# Long branch nets of the core clock get a repeater for their far loads.
# The tree builder's own net repair put one buffer at the near end of the
# stream branch's west net, which then ran 127 um to seven leaf buffers:
# routed, its far load saw 178 ps of slew and 58.8 ps of wire, where no
# other branch net of the top reached beyond 90 um or 140 ps (build T10).
# A net whose loads are all buffers and whose farthest load lies more than
# REACH um from its driver hands the loads beyond half that distance to a
# strong buffer at their centre.
proc split_long_branches {port reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set count 0
  foreach inst [clock_tree_buffers $port] {
    set net [[$inst findITerm Y] getNet]
    set loads {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
    }
    if {!$buffers_only || [llength $loads] < 2} {
      continue
    }
    lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] driver_x driver_y
    set far 0.0
    set placed {}
    foreach iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set far [expr {max($far, $distance)}]
      lappend placed [list $iterm $x $y $distance]
    }
    if {$far <= $reach} {
      continue
    }
    set moved {}
    foreach entry $placed {
      if {[lindex $entry 3] > $far / 2} {
        lappend moved $entry
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $moved {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set name "clock_repeater_$count"
    set repeater [odb::dbInst_create $block $master $name]
    set repeater_net [odb::dbNet_create $block ${name}_clock]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach entry $moved {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $repeater_net
    }
    $repeater setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
    $repeater setPlacementStatus PLACED
    puts [format "cts: %s on %s, which reaches %.1f um: %d of its %d loads beyond %.1f um moved to it" \
      $name [$net getName] $far [llength $moved] [llength $loads] [expr {$far / 2}]]
    incr count
  }
  estimate_parasitics -placement
  puts [format "cts: %d branch nets beyond %.0f um given a repeater" $count $reach]
}
