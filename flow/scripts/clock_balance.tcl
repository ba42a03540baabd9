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
