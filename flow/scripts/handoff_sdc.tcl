# Constraints of one mode written back as plain SDC from the routed database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(DATABASE)

# The port budgets are set against the register nearest the mean clock
# arrival, so the extracted wires are read first and the tree counts as built.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT)
