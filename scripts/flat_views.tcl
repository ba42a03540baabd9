# Netlist and parasitics of one level's stage database for the flat checks

source flow/scripts/libraries.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Routed databases are extracted. Before routing the wires are estimated
# from placement with the kit's layer RC, and every figure built on them is
# an estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  set parasitics extracted
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUTPUT).spef

  # The slice is read under an instance path in the flat checks, where
  # OpenSTA drops the coupling capacitors at its port nodes: they are
  # written as capacitors to ground, as OpenSTA counts them.
  if {$::env(LEVEL) eq "stats_slice"} {
    puts [exec python3 scripts/ground_port_coupling.py $::env(OUTPUT).spef]
  }
} else {
  set parasitics estimated
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
}

# Taps, fill and decap have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT).v

set file [open $::env(OUTPUT).txt w]
puts $file "database $::env(DATABASE)"
puts $file "parasitics $parasitics"
close $file
puts "views of [$block getName]: $parasitics parasitics"
