# Liberty view of a routed level at one corner. Each corner is written in
# a session of its own: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "write one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(RESULTS)/6_final.odb
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Arcs for the scan and BIST pins too, so that the top can time every mode
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]

# Test mode and scan enable never change during an at-speed cycle, so their
# own paths get the shift period instead of the core period.
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]

# Setup and hold arcs come out as single values at one input slew. Data
# pins are characterized at the 40 ps that the top's drivers keep to, and
# the clock at the 20 ps of the top's last tree buffer.
set_input_transition 40 [all_inputs -no_clocks]
set_input_transition 20 [get_ports clk]

read_spef $::env(RESULTS)/$::env(LEVEL)_$corner.spef
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(RESULTS)/$::env(LEVEL)_$corner.lib

# Mean clock arrival at the registers, which the top's tree is balanced to
set file [open $::env(RESULTS)/$::env(LEVEL)_${corner}_clock.txt w]
puts $file [format "%.1f" [mean_clock_arrival clk]]
close $file
