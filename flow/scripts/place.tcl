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

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Spares after repair, so that no repair uses them
source [file join [file dirname [info script]] spares.tcl]

detailed_placement

# Spares and revision cells stay where they are from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || \
      ([info exists ::env(REVISION_CELLS)] && [string match $::env(REVISION_CELLS) [$inst getName]])} {
    $inst setPlacementStatus FIRM
  }
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
check_macros
check_supplies

write_db $::env(RESULTS)/3_2_place.odb
