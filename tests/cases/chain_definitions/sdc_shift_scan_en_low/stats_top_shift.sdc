# Shift with the scan enable held low
set core_period 10000
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
