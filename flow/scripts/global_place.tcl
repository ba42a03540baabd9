# Global placement, timing driven on the mission-mode constraints

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/2_2_pdn.odb
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
check_constraints
check_macros
check_supplies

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

# One tie cell for each tied pin, so that no tie drives a long net (one
# cell held every asynchronous set of the slice at 10 ns of slew). This
# comes before remove_buffers, as in the stock flow.
# Revision cells are left as they are, each driving its one bit, and no
# repair may touch them or their nets.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[info exists ::env(REVISION_CELLS)] && [string match $::env(REVISION_CELLS) [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    continue
  }
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend ties [list [$master getName] [$mterm getName]]
      }
    }
  }
}
foreach tie [lsort -unique $ties] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
remove_buffers
buffer_ports

# Routability mode is left off. The slice's global route showed no overflow
# with or without it (17% of M2 to M6 used), and it tripled the run time.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
global_connect
check_macros
check_supplies 0
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/3_1_global.odb
