# Helpers shared by the slice and top floorplans

proc area_um2 {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$total / $dbu / $dbu}]
}

# Instances of one master in name order
proc macro_order {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro up to the next position with its pins on the
# routing tracks, so a macro hung from an edge is asked for one M4 track
# (0.048 um) low.
proc place_from_bottom {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
}

proc place_from_top {name x top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[[[ord::get_db] findMaster [[[[ord::get_db_block] findInst $name] getMaster] getName]] getHeight] / double($dbu)}]
  place_from_bottom $name $x [expr {$top - $height - 0.048}] $orientation
  if {[[[[ord::get_db_block] findInst $name] getBBox] yMax] > round($top * $dbu)} {
    error "$name reaches past [format %.3f $top] um"
  }
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# One pin on a die edge at the track nearest to the given offset along it:
# M5 on the south edge, M4 on the west and east edges.
proc place_edge_pin {name edge offset} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track [expr {round(($offset - 0.012) / 0.048) * 0.048 + 0.012}]
  switch $edge {
    south {
      place_pin -pin_name $name -layer M5 -location [list $track 0.24] -pin_size {0.024 0.48} -force_to_die_boundary
    }
    west {
      place_pin -pin_name $name -layer M4 -location [list 0.24 $track] -pin_size {0.48 0.024} -force_to_die_boundary
    }
    east {
      set x [expr {[$die xMax] / double($dbu) - 0.24}]
      place_pin -pin_name $name -layer M4 -location [list $x $track] -pin_size {0.48 0.024} -force_to_die_boundary
    }
  }
}

# Every signal port must have a place.
proc check_all_placed {names} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $names} {
      error "port [$bterm getName] has no place on the die edge"
    }
  }
}
