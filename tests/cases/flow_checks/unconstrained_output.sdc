# Deliberately bad: the slice's mission-mode constraints with the budget of
# one output taken away
source flow/sdc/stats_slice_func.sdc
unset_output_delay -clock clk [get_ports frame_done]
