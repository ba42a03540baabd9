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

# Scan data between the slices moves only in shift, with scan_en at 1 and
# timed at 10 ns. Here scan_en is held at 0, so every scan flop takes D and
# its scan input changes nothing (scripts/prove_scan_select.py proves it for
# every scan flop of the kit). The chain paths through the slices' scan pins
# into clk registers are therefore not timed for setup at the core period.
# Hold stays timed, and the crossing into ring_clk keeps its bound. A
# session that writes the top's timing view sets ::timing_model_view and
# leaves scan_en free, so there the chain paths are timed at the core period
# and the view keeps its setup arcs at scan_in.
if {![info exists ::timing_model_view]} {
  # Chain paths through the slices' scan pins, with scan_en at 0
  set_false_path -setup -through [get_pins {u_slice*/scan_in[*] u_slice*/scan_out[*]}] -to [get_clocks clk]
}

source [file join $sdc_dir stats_top_derates.sdc]
source [file join $sdc_dir stats_top_ports.sdc]
