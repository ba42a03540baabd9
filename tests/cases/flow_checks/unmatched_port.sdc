# Deliberately bad: the slice's mission-mode constraints with one budget on a
# port that the slice does not have
source flow/sdc/stats_slice_func.sdc
set_input_delay -clock clk 100 [get_ports pix_tkeep]
