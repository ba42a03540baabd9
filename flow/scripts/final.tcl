# Fill, final database, netlist and parasitics at each corner

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/5_3_eco.odb

# Drive repair on the routed wires. A routed net can take a slower edge than
# global routing's estimate allowed for: in build T11 the top's broadcast of
# slice_rd_addr[6] to the four slices reached 329.9 ps at SS from an INVx1,
# against the kit's 320 ps limit. A driver whose output edge is within 10%
# of the limit takes the SLVT flavour of its cell, which has the same
# footprint and pins, so no wire moves. Macros and blocks are left to
# sign-off's check.
set slew_limit 320.0
set ::env(ROUTED_DB) $::env(RESULTS)/5_3_eco.odb
set ::env(ROUTED_SPEF) $::env(RESULTS)/5_3_eco_slow.spef
exec openroad -no_init -exit [file join [file dirname [info script]] routed_spef.tcl] \
  >& $::env(RESULTS)/6_routed_spef.log
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ROUTED_SPEF)
set block [ord::get_db_block]
set swapped 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *] -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.9 * $slew_limit} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} {
    puts [format "final: %s at %.1f ps at SS left on %s, which has no faster flavour" [get_full_name $pin] $slew $master]
    continue
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $faster]]} {
    error "[$inst getName]: $faster does not fit in place of $master"
  }
  puts [format "final: %s %s to %s, %.1f ps to %.1f ps at SS" [get_full_name $pin] $master $faster $slew \
    [get_property $pin slew_max]]
  incr swapped
}
puts "final: $swapped drivers within 10% of the slew limit at SS swapped to SLVT"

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
