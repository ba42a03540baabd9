# Statistics and autofocus top in at-speed capture, launch off capture
set sdc_dir [file dirname [info script]]
set core_period 943.4
set ring_period 4000
source [file join $sdc_dir stats_top_clocks.sdc]

# Scan muxes on, clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Capture cycle, flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# Core reset held off by the tester
set_case_analysis 1 [get_ports rst_n]
# Ring reset held off by the tester
set_case_analysis 1 [get_ports ring_rst_n]

# Scan data between the slices moves only in shift, with scan_en at 1 and
# timed at 10 ns. Here scan_en is held at 0, so every scan flop takes D and
# its scan input changes nothing (scripts/prove_scan_select.py proves it for
# every scan flop of the kit). The chain paths through the slices' scan pins
# into clk registers are therefore not timed for setup at the core period.
# Hold stays timed, and the crossing into ring_clk keeps its bound.
set_false_path -setup -through [get_pins {u_slice*/scan_in[*] u_slice*/scan_out[*]}] -to [get_clocks clk]

source [file join $sdc_dir stats_top_derates.sdc]
source [file join $sdc_dir stats_top_ports.sdc]
