# Capture with the scan enable left free
set core_period 943.4
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
