# Statistics slice in at-speed capture, launch off capture
set sdc_dir [file dirname [info script]]
set core_period 943.4
source [file join $sdc_dir stats_slice_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Capture cycle, flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# Reset held off by the tester
set_case_analysis 1 [get_ports rst_n]

source [file join $sdc_dir stats_slice_derates.sdc]
source [file join $sdc_dir stats_slice_ports.sdc]
