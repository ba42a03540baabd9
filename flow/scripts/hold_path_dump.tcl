# Worst hold path of every endpoint within DUMP_SLACK ps, one JSON file a scene,
# with the port delays' reference pins and their clock arrivals

foreach scene [get_scenes] {
  sta::redirect_file_begin $::env(DUMP_PREFIX)_$scene.json
  report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(DUMP_SLACK) -format json
  sta::redirect_file_end
}

# Port delays as the timer holds them
write_sdc -no_timestamp -digits 4 $::env(DUMP_PREFIX)_constraints.sdc

# Reference pins: early and late rising arrival at each corner, in ps
set handle [open $::env(DUMP_PREFIX)_constraints.sdc]
set text [read $handle]
close $handle
set output [open $::env(DUMP_PREFIX)_references.tsv w]
foreach pin_name [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $pin_name -> pin_name
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      puts $output [join [list reference $pin_name $clock $corner $side [format %.2f [expr {$time * 1e12}]]] \t]
    }
  }
}
foreach clock [get_clocks *] {
  foreach corner [get_scenes] {
    if {[catch {mean_clock_arrival [get_name $clock] $corner} mean]} {
      continue
    }
    puts $output [join [list mean [get_name $clock] $corner [format %.2f $mean]] \t]
  }
}
close $output
puts "hold_path_dump: done"
