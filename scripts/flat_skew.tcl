# Core clock arrival at every register and memory clock pin of the flat
# design, one corner

source [file join [file dirname [info script]] flat_link.tcl]
set report $::env(REPORT)

lassign [clock_tree_state] built widest largest
if {!$built} {
  puts "skew no_tree $widest $largest"
  exit
}

set ::clock_tree_built 1
read_sdc flow/sdc/stats_top_func.sdc
source flow/sdc/stats_slice_derates.sdc
set_propagated_clock [all_clocks]

# Sinks: registers and memory clock pins on clk, clock gates left out
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
set pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects $memories -filter "direction == input && lib_pin_name =~ *clk"]]

set file [open $report.tsv w]
puts $file "pin\tcell\tlate_ps\tearly_ps"
foreach pin $pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $file "[get_full_name $pin]\t$cell\t$late\t$early"
}
close $file

report_clock_skew -setup -digits 1 > $report.setup
report_clock_skew -hold -digits 1 > $report.hold
puts "skew tree $widest $largest partial [partial_parasitics $report.parasitics]"
