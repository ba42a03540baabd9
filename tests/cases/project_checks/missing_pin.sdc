# Mission mode with a false path into a register that the slice does not have
source flow/sdc/stats_slice_func.sdc
set_false_path -to [get_pins {u_input.frame_missing_reg/D}]
