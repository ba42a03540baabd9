# Capture as in flow/sdc
set core_period 943.4
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
