# Shift as in flow/sdc, with the scan enable free
set core_period 10000
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
