# ECO on the routed database: loads whose edge comes within 10% of the slew
# limit at SS on the extracted wires. A routed net can take a slower edge at
# its far loads than global routing's estimate allowed for: in the release
# build of commit 75ee63a the top's net4910 (a BUFx5 driving 80 gates along
# 24 um) gave 194 ps at its driver and 365 ps at its farthest load, against
# the kit's 320 ps, and the SLVT flavour of the driver still gave 349 ps.
# Each such net hands its slow loads to a new buffer placed among them. A
# net driven by a slice or macro pin hands all its loads to a buffer at that
# pin, since the block's driver can't be sized from here: in the top rebuilt
# on the views of commit 92b2734, u_slice0/rd_data[20] gave 286 ps at the
# pin and 291 ps at its load. The buffers alone are legalized, and the two
# nets of each split are routed again; every other wire stays. A level with
# no such load is copied as it is. Drivers whose own edge is slow are
# final.tcl's.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
source [file join [file dirname [info script]] router_check.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set slew_limit 320.0
set threshold [expr {0.9 * $slew_limit}]

# The slice's view gives its outputs' delays over lumped loads, which hold
# to flat timing within 5 ps only on short nets. In the top rebuilt on the
# views of commit 92b2734, u_slice0/rd_data[10] read 10.1 ps optimistic at
# FF; its load's edge at SS is 231 ps by the view (265 ps flat). Six nets
# from u_slice0 read over 200 ps by the view, and every other slice output
# was within 4.8 ps. A net from a slice is therefore buffered at 200 ps.
set block_cells {stats_slice}
set block_threshold 200.0
set buffer_cell BUFx6f_ASAP7_75t_SL
# A later round starts from the round before's database (eco_stage.sh).
set routed $::env(RESULTS)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route.odb"}]
set output $::env(RESULTS)/5_3_eco.odb

# Extraction rewrites the wires of the database that it reads, so it runs in
# a session of its own (routed_spef.tcl), and this one reads the database
# afresh.
proc routed_slews {database spef log} {
  set ::env(ROUTED_DB) $database
  set ::env(ROUTED_SPEF) $spef
  exec openroad -no_init -exit [file join [file dirname [info script]] routed_spef.tcl] >& $log
}

# Input pins of standard cells over the threshold of their net's driver,
# by net
proc slow_loads {threshold block_cells block_threshold} {
  set found [dict create]
  set lowest [expr {min($threshold, $block_threshold)}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $lowest} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set limit $threshold
    foreach driver [sta::net_driver_pins $net] {
      if {[get_property [get_cells -of_objects $driver] ref_name] in $block_cells} {
        set limit $block_threshold
      }
    }
    if {$slew <= $limit} {
      continue
    }
    dict lappend found [get_full_name $net] [list [get_full_name $pin] $slew]
  }
  return $found
}

# Endpoints under the hold target at FF, with their slack
proc short_endpoints {target} {
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

# Delay cells by their delay at FF into a flop's input (10 ps edge, 1 fF),
# taken early
set delay_cells {
  HB1xp67_ASAP7_75t_R 12.0
  HB2xp67_ASAP7_75t_R 18.5
  HB3xp67_ASAP7_75t_R 25.5
  HB4xp67_ASAP7_75t_R 33.5
}

read_db $routed
set block [ord::get_db_block]
routed_slews $routed $::env(RESULTS)/5_3_eco_before_slow.spef $::env(RESULTS)/5_3_eco_before_spef.log
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS)/5_3_eco_before_slow.spef
set slow [slow_loads $threshold $block_cells $block_threshold]

# Hold at FF on the same extraction, which is sign-off's, with every mode
# timed at once as in the tree step. The tree step repairs on estimated
# wires, and a few endpoints read up to 16 ps less once routed.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
read_spef -corner fast $::env(RESULTS)/5_3_eco_before_slow.spef
set hold_target $::env(ECO_HOLD_TARGET)
set short [short_endpoints $hold_target]
puts [format "eco: %d endpoints under %.1f ps of hold slack at FF" [llength $short] $hold_target]

if {[dict size $slow] == 0 && [llength $short] == 0} {
  puts "eco: no load within 10% of the slew limit at SS, nor over $block_threshold ps from a slice, database copied"
  hold_cells_snapshot
  hold_cells_record 5_3_eco "eco: none under $hold_target ps"
  file copy -force $routed $output
  # file copy keeps the routed database's time, which would leave the copy
  # older than this script for make.
  file mtime $output [clock seconds]
  exit
}

# Clock nets are the tree's, and stop the stage. So does a net with other
# than one driver.
foreach net [dict keys $slow] {
  set drivers [sta::net_driver_pins [get_nets $net]]
  if {[llength $drivers] != 1} {
    error "eco: net $net has [llength $drivers] drivers"
  }
  foreach entry [dict get $slow $net] {
    if {[get_property [get_pins [lindex $entry 0]] is_clock]} {
      error "eco: [lindex $entry 0] on $net is a clock pin"
    }
  }
}

# Layers as in global_route.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  foreach {layer resistance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_macro_extension $::env(MACRO_EXTENSION)
global_route -start_incremental

set index 0
set touched {}
set buffers {}
set hold_pins {}
set units [$block getDbUnitsPerMicron]
dict for {net entries} $slow {
  set pins {}
  set x 0.0
  set y 0.0
  set worst 0.0
  foreach entry $entries {
    lassign $entry name slew
    lappend pins [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    set worst [expr {max($worst, $slew)}]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]

  # A block's pin: every load, and the buffer at the pin
  set driver [sta::net_driver_pins [get_nets $net]]
  set driver_cell [get_cells -of_objects $driver]
  if {![string match "*_ASAP7_75t_*" [get_property $driver_cell ref_name]]} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_full_name $pin] ne [get_full_name $driver]} {
        lappend pins $pin
      }
    }
    set count [llength $pins]
    set iterm [[$block findInst [get_full_name $driver_cell]] findITerm [get_property $driver lib_pin_name]]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      error "eco: no location for [get_full_name $driver]"
    }
    set location [list [expr {$px / $units}] [expr {$py / $units}]]
    puts "eco: $net is driven by [get_full_name $driver] ([get_property $driver_cell ref_name])"
  }
  set name eco_slew_buffer_$index
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $pins -location $location \
    -buffer_name $name -net_name eco_slew_net_$index
  # insert_buffer appends a number to the names that it is given, so the
  # buffer is found as the new driver of the loads.
  set driver [sta::net_driver_pins [get_nets -of_objects [lindex $pins 0]]]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  if {![string match "${name}*" $buffer]} {
    error "eco: the loads of $net are driven by $buffer, not by the new buffer"
  }
  puts [format "eco: %s, %d loads up to %.1f ps at SS, to %s at (%.1f, %.1f)" $net $count $worst $buffer \
    {*}$location]
  lappend buffers $buffer
  incr index
}

# One delay cell in front of each short endpoint, the smallest that covers
# its miss with 2 ps to spare. An endpoint whose setup slack at SS could not
# take three times that delay, a net kept from hold repair, or an output
# port is left to sign-off and named here.
hold_cells_snapshot
set hold_index 0
set hold_left 0
foreach entry $short {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco: hold at $name ([format %.1f $slack] ps) left, not a cell pin"
    incr hold_left
    continue
  }
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no database pin or net for $name"
  }
  if {[[$iterm getNet] isDoNotTouch]} {
    puts "eco: hold at $name ([format %.1f $slack] ps) left, its net is kept from hold repair"
    incr hold_left
    continue
  }
  set miss [expr {$hold_target - $slack + 2.0}]
  set cell ""
  foreach {master delay} $delay_cells {
    set cell $master
    set cell_delay $delay
    if {$delay >= $miss} {
      break
    }
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < 3 * $cell_delay} {
    puts [format "eco: hold at %s (%.1f ps) left, setup slack %.1f ps at SS" $name $slack $setup]
    incr hold_left
    continue
  }
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    error "eco: no location for $name"
  }
  set location [list [expr {$px / $units}] [expr {$py / $units}]]
  set cell_name eco_hold_cell_$hold_index
  insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location $location \
    -buffer_name $cell_name -net_name eco_hold_net_$hold_index
  set driver [sta::net_driver_pins [get_nets -of_objects $pin]]
  set inserted [get_full_name [get_cells -of_objects $driver]]
  if {![string match "${cell_name}*" $inserted]} {
    error "eco: $name is driven by $inserted, not by the new delay cell"
  }
  puts [format "eco: hold at %s %.1f ps, %s %s in front" $name $slack $cell $inserted]
  lappend buffers $inserted
  lappend hold_pins $name
  incr hold_index
}
hold_cells_record 5_3_eco "eco: one delay cell at each endpoint under $hold_target ps"
puts "eco: $hold_index delay cells for hold, $hold_left short endpoints left"

# Only the new buffers move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Both nets of each split are routed again. They are found from the
# buffer's pins, since the database escapes a bus bit's brackets
# (slice_rd_data\[20\]) where the timer's name has none.
foreach name $buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
# Nets on which an earlier session's router stopped with DRT-1231 (below)
set reroute_file $::env(RESULTS)/5_3_eco_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  set reroute [split [string trim [read $file]] \n]
  close $file
}
foreach name $reroute {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: $reroute_file names $name, which is not a net"
  }
}
foreach name [lsort -unique [concat $touched $reroute]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net that the ECO didn't touch: the clean release build of commit
# 90a1d75 stopped on the scan enable pin of a flop some 40 um from every new
# buffer. Run again in the same session, the router then left 95 shorts and
# spacing violations and did no more work in 64 iterations. So this session
# adds the pin's net to 5_3_eco_reroute.txt and stops; the Makefile runs the
# stage again in a new session, which takes that net's wires away with the
# split nets' (keeping its guides) before the router runs. Any other error
# stops the stage, and so does a router that ends with a violation.
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(RESULTS)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error "eco: detailed routing stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin $pin_name that the router names"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on the pin $pin_name that the router names"
  }
  set net_name [[$iterm getNet] getName]
  if {$net_name in $reroute} {
    error "eco: the router stopped again on $pin_name, whose net $net_name had lost its wires"
  }
  set file [open $reroute_file a]
  puts $file $net_name
  close $file
  puts "eco: reroute $net_name: detailed routing stopped on $pin_name without an access point"
  error "eco: $net_name added to $reroute_file, run the stage again"
}
if {[catch {check_router_log $log} message]} {
  error "eco: $message (5_3_eco_drc.rpt)"
}
puts "eco: detailed routing ended with no violation; [llength $reroute] nets routed again after DRT-1231: [join $reroute { }]"
check_antennas -report_file $::env(RESULTS)/5_3_eco_antennas.rpt
global_connect
check_supplies
write_db $output.new

# The split nets on the new wires, in a session of their own again. A load
# still over the limit stops the stage.
routed_slews $output.new $::env(RESULTS)/5_3_eco_after_slow.spef $::env(RESULTS)/5_3_eco_after_spef.log
read_spef -corner slow $::env(RESULTS)/5_3_eco_after_slow.spef
set worst 0.0
foreach name [lsort -unique $touched] {
  set timed_net [get_nets -quiet $name]
  if {[llength $timed_net] != 1} {
    error "eco: the timer finds [llength $timed_net] nets for $name"
  }
  foreach pin [get_pins -of_objects $timed_net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
}
puts [format "eco: %d nets split, worst edge on them %.1f ps at SS (%s)" [llength $buffers] $worst $where]
read_spef -corner fast $::env(RESULTS)/5_3_eco_after_slow.spef
foreach name $hold_pins {
  puts [format "eco: hold at %s now %.1f ps at FF" $name [get_property [get_pins $name] slack_min]]
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Rerouting moves neighbouring wires too, so an endpoint that the round did
# not touch can fall under the target; eco_stage.sh then runs another round.
puts "eco: [llength [short_endpoints $hold_target]] endpoints under $hold_target ps after routing"
if {$worst > $slew_limit} {
  error "eco: $where still at $worst ps"
}
file rename -force $output.new $output
