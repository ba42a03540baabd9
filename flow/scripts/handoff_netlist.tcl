# Gate-level netlists of a routed level, with and without supply pins. Taps
# and fillers are left out of both, as in the flow's own netlist.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)

set physical {TAPCELL* FILLER*}
write_verilog -remove_cells $physical $::env(OUTPUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUTPUT)_pg.v
