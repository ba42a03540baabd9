# Timing of one mode on a stage database, slow corner for setup and fast
# for hold, with the design's size and Vt mix

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
# (in BIST, capture and shift), which would leave every register behind a
# clock gate untimed. The gates are open in those modes, so both pins are
# taken as unknown here, as in mission mode.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_logic_dc [get_pins -of_objects $gates -filter "name == ENA || name == SE"]
}

# Size
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 macros 0 SL 0 L 0 R 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
puts [format "size: %d cells, %d macros, %d taps, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
  [dict get $counts cells] [dict get $counts macros] [dict get $counts taps] \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts L] / [dict get $counts cells]}] \
  [expr {100.0 * [dict get $counts R] / [dict get $counts cells]}]]
report_design_area

# Timing
puts "mode $::env(MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
