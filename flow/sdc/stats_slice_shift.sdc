# Statistics slice in scan shift at 100 MHz
set sdc_dir [file dirname [info script]]
set core_period 10000
source [file join $sdc_dir stats_slice_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift, flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# Reset held off by the tester
set_case_analysis 1 [get_ports rst_n]

source [file join $sdc_dir stats_slice_derates.sdc]
source [file join $sdc_dir stats_slice_ports.sdc]
