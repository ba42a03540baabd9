# Hold paths of the tree step's database, timed as its repair saw them

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(DATABASE)

# The same constraint sequence as cts.tcl: one read before the tree flag,
# then three after it, so that any input delay kept from the first read
# stays as the repair had it.
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# CLOCK_WIRE_LAYER tries another clock wire setting; cts.tcl's is M5, and
# "platform" keeps setRC.tcl's own.
set clock_layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
if {$clock_layer ne "platform"} {
  set_wire_rc -clock -layer $clock_layer
}

set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Every mode in one repair
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
if {[info exists ::env(BLOCK_EARLY_DERATE)]} {
  set_timing_derate -early -cell_delay $::env(BLOCK_EARLY_DERATE) [get_cells -filter "ref_name == stats_slice" *]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_path_dump.tcl]
