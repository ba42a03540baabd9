# Boxes of a stage database for the layout picture: die, core, macros, cells
# by their top module, spare cells and pins

read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc box_line {out kind group box dbu} {
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $out die - [$block getDieArea] $dbu
box_line $out core - [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$master getName] [$inst getBBox] $dbu
  } elseif {[regexp {^spare_([0-9]+)_} [$inst getName] -> spare_group]} {
    box_line $out spare $spare_group [$inst getBBox] $dbu
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set group [lindex [split [$inst getName] .] 0]
    if {![string match u_* $group]} {
      set group top
    }
    box_line $out cell $group [$inst getBBox] $dbu
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    box_line $out pin [$bterm getName] [$pin getBBox] $dbu
  }
}
close $out
