# Slice clock, period set by the mode file
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
