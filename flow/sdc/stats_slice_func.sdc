# Statistics slice in mission mode
set sdc_dir [file dirname [info script]]
set core_period 943.4
source [file join $sdc_dir stats_slice_clocks.sdc]

# Scan muxes and reset bypass off
set_case_analysis 0 [get_ports test_mode]
# No scan shift
set_case_analysis 0 [get_ports scan_en]
# The collars follow bist_mode through the slice's own register, whose flop
# keeps only an inverted output, so QN at 1 holds them in the functional path.
set_case_analysis 1 [get_pins bist_mode_q*/QN]

source [file join $sdc_dir stats_slice_derates.sdc]
source [file join $sdc_dir stats_slice_ports.sdc]
