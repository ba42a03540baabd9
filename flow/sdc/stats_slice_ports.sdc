# Slice ports against the top's pipeline

# Drivers and loads. A session that writes the slice's timing model sets
# ::timing_model_view and leaves the drivers out, since write_timing_model
# counts a driving cell into every arc and the top drives the pins itself.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Share of the cycle left to the top.
# Every functional input and output of the slice meets a slice register, so
# inside the slice a port path is a pin buffer and the wire to its register,
# or clock-to-output and the wire back, about 150 ps at SS. The top needs its
# own register's clock-to-output or setup, the strip wire under the slices
# (up to 100 um) and the skew between the levels (100 ps at most). We give
# the top 60% of the period (566 ps at 943.4 ps) and keep 349 ps here after
# the 28 ps uncertainty. In shift the same share of 10 ns applies.
set top_share [expr {0.6 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel stream and configuration
set stream_inputs [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast pix_record pix_copy cfg_*}]
set_input_delay {*}$outside -max $top_share $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# Readout
set_input_delay {*}$outside -max $top_share [get_ports {rd_req rd_copy rd_addr*}]
set_input_delay {*}$outside -min 0 [get_ports {rd_req rd_copy rd_addr*}]
set_output_delay {*}$outside -max $top_share [get_ports {rd_valid rd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid rd_data*}]

# Frame status
set_output_delay {*}$outside -max $top_share [get_ports {ready frame_done frame_abort}]
set_output_delay {*}$outside -min 0 [get_ports {ready frame_done frame_abort}]

# Memory test
set_input_delay {*}$outside -max $top_share [get_ports {bist_mode bist_valid bist_write bist_addr* bist_data bist_last}]
set_input_delay {*}$outside -min 0 [get_ports {bist_mode bist_valid bist_write bist_addr* bist_data bist_last}]
set_output_delay {*}$outside -max $top_share [get_ports {bist_fail* bist_done}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail* bist_done}]

# Scan. Test mode and scan enable come from the top's ports with the usual
# share.
set_input_delay {*}$outside -max $top_share [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# Every chain ends in a lockup latch on the falling edge, so scan data
# crosses between slices in the low half of the cycle. Out of this slice,
# the latch, the port buffer and the wire to the pin keep 200 ps after the
# falling edge and the top the rest of the half cycle. Into this slice, the
# neighbour's latch and the wire take 150 ps after the falling edge. The
# minimum stays at the rising edge, as for every input, since slice 0 is fed
# from the tester's scan_in, so the scan inputs carry hold delay cells.
set scan_keep 200
set scan_top 150
set_input_delay {*}$outside -max [expr {0.5 * $core_period + $scan_top}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.5 * $core_period - $scan_keep}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Core reset. The slice synchronizes the top's reset again, so its release
# is bounded to one period, like any asynchronous input, and the input
# delay only marks it as clocked for check_setup.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Reset release is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
