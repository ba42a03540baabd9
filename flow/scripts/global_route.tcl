# Global route, with timing repaired on its parasitics at both corners

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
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

# The slices' timing views hold one clock-to-output table for the latest
# arrival, so hold at their outputs reads optimistic (flat timing of build
# T4 read -10.8 ps at FF on slice readout data into the streamer). Repair
# here takes the slices' arcs a further 5% early.
if {[info exists ::env(BLOCK_EARLY_DERATE)]} {
  set_timing_derate -early -cell_delay $::env(BLOCK_EARLY_DERATE) [get_cells -filter "ref_name == stats_slice" *]
}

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
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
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
