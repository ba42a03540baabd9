# Global route, with timing repaired on its parasitics at both corners

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Every mode in one repair, as after the tree
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  foreach {layer resistance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Layers
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
# The top keeps no extension round its macros: two gcells round each slice
# took every track under the slices' pins (568 overflow on M6).
set_macro_extension $::env(MACRO_EXTENSION)

global_route -congestion_iterations 50 -congestion_report_file $::env(RESULTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimate
global_route -start_incremental
# Margins for the extracted wires, which read slews up to 40% above this
# estimate on the configuration broadcast, and a buffer every 100 um on
# the long nets under the slices
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 100
# Setup to 20 ps, above the 15 ps that each level keeps at sign-off. At 10
# the slice's clock-gate enable from bist_mode_q, which meets the root
# gate's early clock, signed off at +14.2 ps in capture mode.
repair_timing -setup -setup_margin 20 -repair_tns 100
# The kit's hold delay cells, barred with every *xp* cell by the platform,
# are freed for hold repair alone. One HB4xp67 gives about 34 ps at FF,
# where a BUFx2 gives 13, so it stands in for a string of buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
hold_cells_snapshot
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
hold_cells_record 5_1_grt "repair_timing -hold -hold_margin $::env(HOLD_MARGIN)"
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_congestion_incremental.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this only confirms it.
check_antennas -report_file $::env(RESULTS)/5_1_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_clock_skew -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
check_supplies

write_db $::env(RESULTS)/5_1_grt.odb
