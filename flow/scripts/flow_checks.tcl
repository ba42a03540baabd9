# Checks that stop the flow: constraints that match nothing, unconstrained
# endpoints, misplaced macros and floating supplies

# Read one mode's constraints; any warning while reading fails the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $sdc, first: [lindex $warnings 0]"
  }
}

# check_setup passes an output that has lost its delay, so every output
# that is not a constant must also end a timed path.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked paths"
  }
  set loose {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver ne "" && [sta::pin_sim_logic_value $driver] in {0 1}} {
      continue
    }
    if {![llength [find_timing_paths -to $port -path_delay max]]} {
      lappend loose [get_full_name $port]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] outputs end no timed path, first: [lindex $loose 0]"
  }
}

# Every macro is fixed inside the core on the manufacturing grid and
# overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

# Every supply pin is on a supply net of its kind, and each net is one
# connected grid. Cells off their rows, as after global placement, touch no
# rail, so the grid is left out there.
proc check_supplies {{grid 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins float, first: [lindex $faults 0]"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "grid $net: $message"
    }
  }
}
