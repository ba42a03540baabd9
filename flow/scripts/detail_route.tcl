# Detailed route

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS)/5_1_grt.odb

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $::env(RESULTS)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(RESULTS)/5_2_antennas.rpt

write_db $::env(RESULTS)/5_2_route.odb
