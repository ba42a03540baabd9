# Statistics and autofocus top in mission mode
set sdc_dir [file dirname [info script]]
set core_period 943.4
set ring_period 4000
source [file join $sdc_dir stats_top_clocks.sdc]

# Scan muxes and reset bypass off
set_case_analysis 0 [get_ports test_mode]
# No scan shift
set_case_analysis 0 [get_ports scan_en]
# TAP held in reset
set_case_analysis 0 [get_ports trst_n]
# The collars follow the BIST controller's mode register, not a port. Its
# flop keeps only an inverted output, so QN at 1 holds them functional.
set_case_analysis 1 [get_pins {u_mbist.bist_mode$_*/QN}]

source [file join $sdc_dir stats_top_derates.sdc]
source [file join $sdc_dir stats_top_ports.sdc]
