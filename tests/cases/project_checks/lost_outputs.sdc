# Mission mode with the statistics outputs left without their budget and
# the core clock short of 400 ps
source flow/sdc/stats_top_func.sdc
unset_output_delay -clock clk [get_ports {st_tdata* st_tvalid st_tuser st_tlast}]
set_clock_uncertainty -setup 428 [get_clocks clk]
