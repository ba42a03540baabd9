# Parasitics of the routed database at the slow corner, for the drive repair
# of final.tcl, in a session of its own: extraction rewrites the wires of
# the database that it reads (it drops the router's patch rectangles from
# their encoding), so the database that goes on to fill is read afresh.

read_db $::env(RESULTS)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
