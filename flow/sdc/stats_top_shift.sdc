# Statistics and autofocus top in scan shift at 100 MHz
set sdc_dir [file dirname [info script]]
set core_period 10000
set ring_period 10000
source [file join $sdc_dir stats_top_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# The scan enable stays free here, so that its paths to the scan flops'
# enables and to the reset flops' scan muxes are timed at the shift period,
# setup and hold at every corner. It changes only between shift and
# capture, with the tester's clock at 10 ns.
# Core reset held off by the tester
set_case_analysis 1 [get_ports rst_n]
# Ring reset held off by the tester
set_case_analysis 1 [get_ports ring_rst_n]

source [file join $sdc_dir stats_top_derates.sdc]
source [file join $sdc_dir stats_top_ports.sdc]
