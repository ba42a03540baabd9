# Statistics slice in scan shift at 100 MHz
set sdc_dir [file dirname [info script]]
set core_period 10000
source [file join $sdc_dir stats_slice_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# The scan enable stays free here, so that its paths to the scan flops'
# enables and to the reset flops' scan muxes are timed at the shift period,
# setup and hold at every corner. It changes only between shift and
# capture, with the tester's clock at 10 ns.
# Reset held off by the tester
set_case_analysis 1 [get_ports rst_n]

source [file join $sdc_dir stats_slice_derates.sdc]
source [file join $sdc_dir stats_slice_ports.sdc]
