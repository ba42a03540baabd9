# Port timing of a level against its Liberty view, one corner a session

set part $::env(PART)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set sdc_dir $::env(SDC_DIR)

proc read_kit {corner} {
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  set kit [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach memory {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $nldm/$memory.lib
  }
}

# Worst setup and hold slack over the given pins and their largest slew.
# A pin that no timed path reaches reads INF.
proc worst {pins} {
  set setup INF
  set hold INF
  set slew 0.0
  foreach pin $pins {
    foreach {property name} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {$value ne "INF" && ([set $name] eq "INF" || $value < [set $name])} {
        set $name $value
      }
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $setup $hold [format %.1f $slew]]
}

# Leaf loads of a pin's net inside or outside one instance
proc loads {pin instance inside} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach load [sta::net_load_pins $net] {
    if {[string match "$instance/*" [get_full_name $load]] == $inside} {
      lappend found $load
    }
  }
  return $found
}

# Slacks at pins are taken with CRPR off, since with it OpenSTA's slack at
# a pin inside a path can differ from the worst path through that pin (by
# 83 ps at u_slice0/rd_data[47], slice C's view in top T2 at SS). Paths
# through the ports of a level share no clock path but the clock port, so
# the credit is nil there. The worst few pins are checked against path
# searches with CRPR on.
proc check_crpr {records count} {
  sta::set_crpr_enabled 1
  foreach {column side} {2 max 3 min} {
    set timed {}
    foreach record $records {
      if {[lindex $record $column] ne "INF"} {
        lappend timed $record
      }
    }
    foreach record [lrange [lsort -real -index $column $timed] 0 [expr {$count - 1}]] {
      set slack INF
      foreach path [find_timing_paths -through [lindex $record 1] -path_delay $side] {
        set value [get_property $path slack]
        if {$slack eq "INF" || $value < $slack} {
          set slack $value
        }
      }
      puts "crpr [lindex $record 0] $side [lindex $record $column] $slack"
    }
  }
}

# Whether the paths through a slice pin start or end at ports of the top,
# at cells, or both. Those at ports count from the top's port budgets.
proc path_ends {pin direction} {
  if {$direction eq "input"} {
    set ends [get_fanin -to $pin -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pin -endpoints_only -flat]
  }
  set kinds {}
  foreach end $ends {
    set name [get_full_name $end]
    if {$name eq [get_full_name $pin]} {
      continue
    }
    dict set kinds [expr {[string first / $name] < 0 ? "port" : "cell"}] 1
  }
  if {[dict size $kinds] == 2} {
    return mixed
  }
  if {[dict size $kinds] == 0} {
    return none
  }
  return [dict keys $kinds]
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# which would leave every register behind a root gate untimed. The gates are
# open in those modes, so such pins are taken as unknown, as in the flat
# timing check.
proc open_clock_gates {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
    }
  }
}

proc partial_count {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
    error "cannot read the parasitic annotation report $file"
  }
  return $count
}

# Slices in the top's context
if {$part eq "context"} {
  set analysis $::env(ANALYSIS)
  set mode $::env(MODE)
  if {$analysis eq "flat"} {
    source [file join [file dirname [info script]] flat_link.tcl]
  } else {
    read_kit $corner
    read_liberty $::env(SLICE_LIB)
    read_verilog $::env(TOP_VIEWS).v
    link_design -no_black_boxes stats_top
    read_spef $::env(TOP_VIEWS).spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc_dir/stats_top_$mode.sdc
  if {$analysis eq "flat"} {
    source $sdc_dir/stats_slice_derates.sdc
  }
  set_propagated_clock [all_clocks]
  open_clock_gates
  sta::set_crpr_enabled 0

  set file [open $output.pins w]
  puts $file "instance\tpin\tdirection\tsetup\thold\tslew\tloads\tends"
  set records {}
  set slices [get_cells -filter "ref_name == stats_slice" *]
  if {[llength $slices] != 4} {
    error "expected four slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    set instance [get_full_name $slice]
    foreach pin [get_pins -of_objects $slice] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      if {$name in {VDD VSS}} {
        continue
      }
      set direction [get_property $pin direction]
      if {$analysis eq "view"} {
        set measured $pin
        set ends [path_ends $pin $direction]
      } else {
        set measured [loads $pin $instance [expr {$direction eq "input"}]]
        set ends -
      }
      lassign [worst $measured] setup hold slew
      puts $file "$instance\t$name\t$direction\t$setup\t$hold\t$slew\t[llength $measured]\t$ends"
      if {$name ne "clk"} {
        lappend records [list $instance/$name $pin $setup $hold]
      }
    }
  }
  close $file
  check_crpr $records 10

  # Port budgets of the top count from the register nearest the mean clock
  # arrival, which is a slice register when timed flat and a register of
  # the top by the view. The arrival at the view's choice is noted too.
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts [format "reference %s %s %.3f" $clock $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  if {[info exists ::env(REFERENCE)]} {
    foreach {clock pin} $::env(REFERENCE) {
      puts [format "reference_view %s %s %.3f" $clock $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
  }
  puts "partial [partial_count $output.parasitics]"
  puts "done"
  exit
}

# One level alone, by its netlist or by its view in a wrapper, under the
# same port constraints: 40 ps on data inputs, 20 ps on clk, the level's
# own output load, and port delays of zero from each port's clock.
if {$part eq "level"} {
  set level $::env(LEVEL)
  set analysis $::env(ANALYSIS)
  if {$analysis eq "view"} {
    read_kit $corner
    read_liberty $::env(LEVEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design -no_black_boxes ${level}_view
  } elseif {$level eq "stats_top"} {
    source [file join [file dirname [info script]] flat_link.tcl]
  } else {
    read_kit $corner
    read_verilog $::env(SLICE_VIEWS).v
    link_design -no_black_boxes stats_slice
    read_spef $::env(SLICE_VIEWS).spef
  }

  set core_period 943.4
  set ring_period 4000
  source $sdc_dir/${level}_clocks.sdc
  source $sdc_dir/${level}_derates.sdc
  set_propagated_clock [all_clocks]

  # Port delays, ring and TAP ports on their own clocks
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set clock clk
    foreach {domain patterns} {ring_clk {ring_in_* ring_out_* ring_rst_n} tck {tms tdi tdo trst_n}} {
      foreach pattern $patterns {
        if {[string match $pattern $name] && [llength [get_clocks -quiet $domain]]} {
          set clock $domain
        }
      }
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  # Input slews of the session that wrote the view, which leaves ring_clk
  # and tck ideal
  set_input_transition 40 [all_inputs -no_clocks]
  set_input_transition 20 [get_ports clk]
  set_load $::env(LOAD) [all_outputs]

  # Exceptions of the session that wrote the view. Its arcs from the test
  # ports are timed against the shift period, and it has no hold arc from
  # the ports whose hold the level's constraints declare false.
  set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
  if {$::env(HOLD_FALSE) ne ""} {
    set_false_path -hold -from [get_ports $::env(HOLD_FALSE)]
  }
  sta::set_crpr_enabled 0

  set file [open $output.pins w]
  puts $file "instance\tpin\tdirection\tsetup\thold\tslew\tloads\tends"
  set records {}
  # An input is measured at its loads, since a port that drives nothing
  # reads a slack of zero.
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set measured $port
    if {$direction eq "input"} {
      set net [get_nets -quiet [get_full_name $port]]
      set measured [expr {$net eq "" ? {} : [sta::net_load_pins $net]}]
    }
    lassign [worst $measured] setup hold slew
    puts $file "$level\t[get_full_name $port]\t$direction\t$setup\t$hold\t$slew\t[llength $measured]\t-"
    lappend records [list [get_full_name $port] $port $setup $hold]
  }
  close $file
  check_crpr $records 10
  if {$analysis eq "netlist"} {
    puts "partial [partial_count $output.parasitics]"
  } else {
    puts "partial 0"
  }
  puts "done"
  exit
}

# One mode's constraints read onto the level's routed netlist. Whatever the
# reader prints between the two marks is a finding.
if {$part eq "sdc"} {
  set level $::env(LEVEL)
  read_kit $corner
  if {$level eq "stats_top"} {
    read_liberty $::env(SLICE_LIB)
  }
  read_verilog $::env(NETLIST)
  link_design -no_black_boxes $level
  set ::clock_tree_built 1
  puts "sdc begin"
  if {[catch {read_sdc $::env(SDC)} message]} {
    puts "sdc error: [lindex [split $message \n] 0]"
  }
  puts "sdc end"
  puts "done"
  exit
}

error "unknown part $part"
