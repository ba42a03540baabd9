# Abstract LEF of the routed slice for the top

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/stats_slice.lef
