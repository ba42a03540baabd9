# Spare cell groups and revision cells, sourced by place.tcl ahead of
# legalization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {}
foreach name [split $::env(SPARE_CELLS) ,] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend spare_masters $master
}

# Standard cells with a function are counted, and the standard-cell area
# is sampled every 2 um along the rows of every eighth row position,
# outside the macros. Repair
# and the clock tree later put cells where placement left the rows empty
# (port buffers and clock spines on the top's south edge), so the groups
# cover the rows, not only the cells placed so far.
set cell_count 0
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
    lappend macro_boxes [$inst getBBox]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cell_count
  }
}
foreach blockage [$block getBlockages] {
  lappend macro_boxes [$blockage getBBox]
}
# Rows cut around macros are separate rows that share a y, so every
# eighth distinct y is taken with all of its rows.
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set sampled_ys {}
for {set index 0} {$index < [llength $row_ys]} {incr index 8} {
  dict set sampled_ys [lindex $row_ys $index] 1
}
set cell_x {}
set cell_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $sampled_ys [$box yMin]]} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A row cut short between macros still gets a sample at its middle.
  set edge [expr {min($dbu, [$box dx] / 2)}]
  for {set x [expr {[$box xMin] + $edge}]} {$x <= [$box xMax] - $edge} {incr x [expr {2 * $dbu}]} {
    set inside 0
    foreach macro $macro_boxes {
      if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend cell_x $x
      lappend cell_y $y
    }
  }
}
if {![llength $cell_x]} {
  error "spares: no free row area"
}

# A regular grid over the core at a pitch that gives the wanted share.
# Points over macros are dropped, and each remaining point moves to the
# nearest sample of the rows.
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area}]
set groups_wanted [expr {max(1, round($cell_count * $::env(SPARE_SHARE) / [llength $spare_masters]))}]
set pitch [expr {sqrt($free_area / $groups_wanted)}]
set columns [expr {max(1, round([$core dx] / $pitch))}]
set rows [expr {max(1, round([$core dy] / $pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]
set anchors {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set best_distance inf
    foreach cx $cell_x cy $cell_y {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $cx $cy]
      }
    }
    if {$best_distance <= ($step_x + $step_y) / 2} {
      lappend anchors $best
    }
  }
}
puts "spares: grid of $columns x $rows at [format %.1f [expr {$step_x / $dbu}]] x [format %.1f [expr {$step_y / $dbu}]] um, [llength $anchors] points among the rows"

# Row samples that the grid leaves too far out get a group of their own,
# the farthest first. The target stays below the 30 um limit to leave room
# for the sampling step (2 um along a row, eight rows across) and
# legalization.
# A group is one row of cells centred on its anchor, and the check
# measures to its farthest member, so half the group's length counts too.
set group_width 0
foreach master $spare_masters {
  incr group_width [$master getWidth]
}
set half_group [expr {$group_width / 2}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
while 1 {
  set worst_distance 0
  foreach cx $cell_x cy $cell_y {
    set nearest inf
    foreach anchor $anchors {
      lassign $anchor ax ay
      set distance [expr {abs($cx - $ax) + $half_group + abs($cy - $ay)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst [list $cx $cy]
    }
  }
  if {$worst_distance <= $reach} {
    break
  }
  lappend anchors $worst
}
puts "spares: [llength $anchors] groups of [format %.1f [expr {$group_width / double($dbu)}]] um, farthest row sample [format %.1f [expr {$worst_distance / double($dbu)}]] um from a group's far end"

# Each group is one row of cells from its anchor, with its own tie-low
# cell holding every input, the flop's clock and data among them
set tie_master {}
foreach master $spare_masters {
  if {[string match TIELO* [$master getName]]} {
    set tie_master $master
  }
}
if {$tie_master eq {}} {
  error "spares: no tie-low cell in the group"
}
# Supplies by hand, since global_connect skips a cell that no tool may touch
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![dict exists $supplies [$net getSigType]]} {
    dict set supplies [$net getSigType] $net
  }
}
if {[dict size $supplies] != 2} {
  error "spares: no power and ground nets"
}

set group 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set x [expr {$ax - $half_group}]
  set low [odb::dbNet_create $block spare_${group}_low]
  set member 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_${member}]
    $inst setLocation $x $ay
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect [dict get $supplies [$mterm getSigType]]
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      } elseif {$master eq $tie_master} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setDoNotTouch 1
    incr member
  }
  $low setDoNotTouch 1
  incr group
}
puts "spares: [expr {$group * [llength $spare_masters]}] cells in $group groups of [llength $spare_masters] for $cell_count placed cells"
