# Statistics and autofocus top in scan shift at 100 MHz
set sdc_dir [file dirname [info script]]
set core_period 10000
set ring_period 10000
source [file join $sdc_dir stats_top_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift, flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# Core reset held off by the tester
set_case_analysis 1 [get_ports rst_n]
# Ring reset held off by the tester
set_case_analysis 1 [get_ports ring_rst_n]

source [file join $sdc_dir stats_top_derates.sdc]
source [file join $sdc_dir stats_top_ports.sdc]
