# Top ports and the crossings between clocks

# Drivers and loads
# A session that writes the top's timing view sets ::timing_model_view and
# leaves the drivers out, since write_timing_model counts a driving cell
# into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set test_outside [at_mean_arrival tck]

# Pixel streams, the front end abuts. Ready goes back with the same budget.
set pixel_inputs [get_ports {pix*_tdata* pix*_tvalid pix*_tuser pix*_tlast}]
set_input_delay {*}$core_outside -max 380 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 380 [get_ports pix*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pix*_tready]

# Phase-detect rows
set pd_inputs [get_ports {pd_tdata* pd_tvalid pd_tuser pd_tlast}]
set_input_delay {*}$core_outside -max 420 $pd_inputs
set_input_delay {*}$core_outside -min 0 $pd_inputs
set_output_delay {*}$core_outside -max 420 [get_ports pd_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pd_tready]

# Statistics, the DMA is across the die
set st_outputs [get_ports {st_tdata* st_tvalid st_tuser st_tlast}]
set_output_delay {*}$core_outside -max 500 $st_outputs
set_output_delay {*}$core_outside -min 0 $st_outputs
set_input_delay {*}$core_outside -max 500 [get_ports st_tready]
set_input_delay {*}$core_outside -min 0 [get_ports st_tready]

# Register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# TAP, 40% of TCK to the tester. tdo leaves on the falling edge.
set_input_delay {*}$test_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -max 8000 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# Scan pins, 40% of the core period to the tester
set test_share [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $test_share [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en scan_in*}]
# Each chain ends in the top's lockup latch beside its scan_out port, which
# passes the last bit on the falling edge. The latch, the port buffer and
# the wire keep 350 ps after that edge and the tester the rest of the half
# cycle.
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period - 350}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets. Each is asserted asynchronously. The core and ring resets are
# released through a reset synchronizer of their domain, so the release is
# bounded to one period of the core clock and has no hold check. The input
# delays only mark the ports as clocked for check_setup.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_input_delay {*}$test_outside 0 [get_ports trst_n]
# Core reset into its synchronizers in the core and ring domains
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Ring reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# TAP reset straight to the TAP's flops. tms is 1 while trst_n changes, so a
# tck edge near the release leaves the controller in Test-Logic-Reset, and
# the release needs no recovery or removal relation to tck. It must reach
# every TAP flop before the first edge that can see tms at 0. tms changes
# within 8 ns of a rising edge and not before trst_n, so that edge comes at
# least 12 ns after the release, and we bound the release to 10 ns.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
# Reset release is asynchronous
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# Crossings. The ring request and the TAP's BIST start reach the core
# through two-flop synchronizers, and the acknowledge and BIST status go
# back the same way, with their data held until the synchronized strobe is
# used. Every crossing is bounded to one core period, so that a held word
# settles before its strobe is two flops through.
# Ring request and data to the register block
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Acknowledge, status and read data to the ring node
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# BIST start from the TAP
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
# BIST running, done and fail bits to the TAP
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
# Ring request, no hold relation between the clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring acknowledge, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# BIST start, no hold relation between the clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
