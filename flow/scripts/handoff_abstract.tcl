# Abstract LEF of a routed level: pins, supply pins on the grid's pin layer
# and every occupied layer obstructed

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
