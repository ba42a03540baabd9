# Fill, final database, netlist and parasitics at each corner

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/5_2_route.odb

# One filler set per Vt, since the implant follows the neighbouring cells
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS)/6_final.v

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(RESULTS)/$::env(LEVEL)_$corner.spef
}

# Timing on the extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  foreach {layer resistance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/$::env(LEVEL)_$corner.spef
}
report_clock_skew -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_design_area
