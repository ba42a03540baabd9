# Power of the flat design over one window of the workload run, from its
# SAIF activity, at the typical corner

source [file join [file dirname [info script]] flat_link.tcl]
set report $::env(REPORT)

lassign [clock_tree_state] built widest largest
if {$built} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/stats_top_func.sdc
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {$built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree a root gate drives thousands of clock pins through a
  # slew of some 15 ns, and sta caps a pin's activity at one transition a
  # slew, a thirtieth of the clock. The gates' outputs and the clock pins
  # take 20 ps instead, about the mean that the tree gives them.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_assigned_transition 20 [concat [all_registers -clock_pins] \
    [get_pins -of_objects $memories -filter "direction == input && lib_pin_name =~ *clk"] \
    [get_pins -of_objects $gates -filter "direction == output"]]
}

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_power -digits 6 > $report.txt
report_power -instances $memories -digits 6 >> $report.txt

# Memories are the Macro group, and the rest is standard cells.
set file [open $report.txt r]
set text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]
    || ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> pad]} {
  error "cannot read the power report $report.txt"
}
set listed 0.0
foreach {match power} [regexp -all -inline -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+u_\S+$} $text] {
  set listed [expr {$listed + $power}]
}
if {abs($listed - $macro) > 0.01 * $macro} {
  error "the Macro group ($macro W) is not the memories' power ($listed W)"
}

# Activity coverage of the standard-cell pins. Ports, the slices' own pins
# and the memories' pins are not counted.
set other [dict create]
foreach cell [concat $memories [get_cells -filter "ref_name == stats_slice" *]] {
  dict set other [get_full_name $cell] 1
}
set pins 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {![dict exists $other [get_full_name $cell]]} {
    incr pins [llength [get_pins -of_objects $cell]]
  }
}
report_activity_annotation -report_unannotated > $report.annotation
set file [open $report.annotation r]
set missing 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^ (\S+)/[^/]+$} $line -> instance] && ![dict exists $other $instance]} {
    incr missing
  }
}
close $file

set mw 1e3
puts [format "power total %.6f memories %.6f cells %.6f annotated %d of %d clocks %s" \
  [expr {$total * $mw}] [expr {$macro * $mw}] [expr {($total - $macro - $pad) * $mw}] \
  [expr {$pins - $missing}] $pins [expr {$built ? "propagated" : "ideal"}]]
