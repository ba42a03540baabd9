# Abstract LEF of the placed slice for the top's floorplan

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS)/3_2_place.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/stats_slice.lef
