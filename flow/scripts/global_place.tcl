# Global placement, timing driven on the mission-mode constraints

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/2_2_pdn.odb
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc

# Time the scan and BIST paths with the mission paths at the core period.
# Hold repair then covers shift, and the scan enable gets its buffer tree,
# which repair_design leaves out on a net held by case analysis.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
source $::env(PLATFORM_DIR)/setRC.tcl

check_constraints
check_macros
check_supplies

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/3_1_global.odb
