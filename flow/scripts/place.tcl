# Placement repair and legalization at the slow corner

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/3_1_global.odb
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc

# Time the scan and BIST paths with the mission paths at the core period,
# so that one repair covers every mode. It also gives the scan enable its
# buffer tree, which repair_design leaves out on a net held by case analysis.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Buffers by the pins of links between partitions, before repair sizes them
source [file join [file dirname [info script]] link_buffers.tcl]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Spares after repair, so that no repair uses them
source [file join [file dirname [info script]] spares.tcl]

detailed_placement

# Revision cells: the unused cell of each pair goes beside the one that
# drives the bit, on a side that no fixed cell takes, and the pair is fixed
# before its new neighbours are legalized again.
set block [ord::get_db_block]
if {[info exists ::env(REVISION_CELLS)]} {
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed_boxes [$inst getBBox]
    }
  }
  set pairs {}
  foreach high [$block getInsts] {
    if {![string match $::env(REVISION_CELLS) [$high getName]] || ![string match *u_high [$high getName]]} {
      continue
    }
    set low [$block findInst [string range [$high getName] 0 end-6]u_low]
    set drivers {}
    foreach cell [list $high $low] {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend drivers $cell
        }
      }
    }
    if {$low eq "NULL" || [llength $drivers] != 1} {
      error "revision: [$high getName] has no tie-low beside it or not exactly one loaded output"
    }
    set driving [lindex $drivers 0]
    lappend pairs [list $driving [expr {$driving eq $high ? $low : $high}]]
    lappend fixed_boxes [$driving getBBox]
    $driving setPlacementStatus FIRM
  }
  set core [$block getCoreArea]
  foreach pair $pairs {
    lassign $pair driving spare
    set box [$driving getBBox]
    set width [[$spare getMaster] getWidth]
    set seated 0
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}]] {
      set blocked [expr {$x < [$core xMin] || $x + $width > [$core xMax]}]
      foreach fixed $fixed_boxes {
        if {$x < [$fixed xMax] && $x + $width > [$fixed xMin] && [$box yMin] < [$fixed yMax] && [$box yMax] > [$fixed yMin]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        $spare setOrient [$driving getOrient]
        $spare setLocation $x [$box yMin]
        set seated 1
        break
      }
    }
    if {!$seated} {
      error "revision: no free side beside [$driving getName]"
    }
    $spare setPlacementStatus FIRM
    lappend fixed_boxes [$spare getBBox]
  }
  if {[llength $pairs] == 0} {
    error "revision: no cell matches $::env(REVISION_CELLS)"
  }
  detailed_placement
  puts "revision: [llength $pairs] pairs"
}

# Spares and revision cells stay where they are from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
  if {[info exists ::env(REVISION_CELLS)] && [string match $::env(REVISION_CELLS) [$inst getName]] && \
      [string match *u_high [$inst getName]]} {
    set low [$block findInst [string range [$inst getName] 0 end-6]u_low]
    lassign [$inst getLocation] high_x high_y
    lassign [$low getLocation] low_x low_y
    if {$high_y != $low_y || abs($high_x - $low_x) > [[$inst getMaster] getWidth] + [[$low getMaster] getWidth]} {
      error "revision: [$inst getName] at $high_x $high_y and its tie-low at $low_x $low_y were legalized apart"
    }
  }
}

# No optimize_mirroring, here or after the tree. It takes nets of equal
# length in the order of their addresses in memory, so runs from one
# database differ: the top's tree step mirrored 14,410 or 14,411 cells, and
# its placement differed in one cell. The next legalization puts nearly
# every cell back in its row's orientation anyway.
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
check_macros
check_supplies

write_db $::env(RESULTS)/3_2_place.odb
