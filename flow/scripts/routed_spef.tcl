# Parasitics of a routed database (ROUTED_DB) at the slow corner, for the
# slew repairs of eco.tcl and final.tcl, in a session of its own: extraction
# rewrites the wires of the database that it reads (it drops the router's
# patch rectangles from their encoding), so the database that goes on is
# read afresh.

read_db $::env(ROUTED_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
