# Flat timing of the top with its four slices, one mode at one corner

source [file join [file dirname [info script]] flat_link.tcl]
set mode $::env(MODE)
set report $::env(REPORT)

# Clocks are propagated once a tree is built, else ideal. The port budgets
# then count from the registers' mean arrival.
lassign [clock_tree_state] built widest largest
if {$built} {
  set ::clock_tree_built 1
  set clocks propagated
} else {
  set clocks ideal
}

if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc flow/sdc/stats_top_$mode.sdc
}
# The top's constraints derate only its own memories. The slice's file adds
# the same 10% on the register files and zone stores inside the slices.
source flow/sdc/stats_slice_derates.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
# (in BIST, capture and shift), which would leave every register behind a
# root gate untimed. The gates are open in those modes, so such pins are
# taken as unknown, as in the flow's own reports.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set held {}
foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_logic_dc $pin
    lappend held [get_full_name $pin]
  }
}

# Results. A held test enable becomes an endpoint with no path once it is
# unknown, and is not counted.
check_setup -verbose -unconstrained_endpoints -no_clock > $report.setup
set file [open $report.setup r]
# Spare flops have their clock tied low and are counted apart.
set unconstrained {}
set spare_pins {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && $pin ni $held} {
    if {[regexp {(^|/)spare_[0-9]+_[0-9]+/[A-Z]+$} $pin]} {
      lappend spare_pins $pin
    } else {
      lappend unconstrained $pin
    }
  }
}
close $file

# check_setup passes a port that has lost its delay while some bound, such
# as the reset's max delay, still ends on it. Every port but the clocks
# needs a delay of its own.
write_sdc -no_timestamp $report.sdc
set file [open $report.sdc r]
set delayed [dict create]
foreach {match names} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]} [read $file]] {
  foreach name $names {
    dict set delayed $name 1
  }
}
close $file
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $delayed [get_full_name $port]]} {
    lappend unconstrained "[get_full_name $port] (no port delay)"
  }
}

set file [open $report.unconstrained w]
puts $file [join $unconstrained "\n"]
close $file

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report.max
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $report.min

set partial [partial_parasitics $report.parasitics]

set ps 1e12
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max]) * $ps}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * $ps}]
set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min]) * $ps}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * $ps}]
set worst_setup [expr {[sta::worst_slack_cmd max] * $ps}]
set worst_hold [expr {[sta::worst_slack_cmd min] * $ps}]

puts [format "flat %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f setup_slack %.1f hold_slack %.1f unconstrained %d spares %d partial %d clocks %s widest %d" \
  $mode $::env(CORNER) $setup_wns $setup_tns $hold_wns $hold_tns $worst_setup $worst_hold [llength $unconstrained] [llength $spare_pins] $partial $clocks $largest]
