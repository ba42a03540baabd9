# Deliberately bad: bank 0 copy 0 turned so that its pins face the west edge,
# and the clock port moved to the north edge
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name clk -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu) - 0.24}]] \
  -pin_size {0.024 0.48} -force_to_die_boundary
write_db $::env(DAMAGED)
