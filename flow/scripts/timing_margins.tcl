# OCV derates into a level's Liberty view, one corner a session

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "correct one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set liberty $::env(RESULTS)/$::env(LEVEL)_$corner.lib

# The session of timing_model.tcl, which wrote the view
read_db $::env(RESULTS)/6_final.odb
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
set_input_transition 40 [all_inputs -no_clocks]
set_input_transition 20 [get_ports clk]
read_spef $::env(RESULTS)/$::env(LEVEL)_$corner.spef

# write_timing_model times the outputs without their external load. This
# must come before the first timing with the parasitics, since OpenSTA keeps
# a net's reduced parasitics when its load changes later.
set_load 0 [all_outputs]

# Worst setup and hold margin of each input bit and edge against each clock
# edge, as write_timing_model takes it: the delay from the pin less the
# capture clock latency, plus the register's own setup or hold time.
proc input_margins {} {
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set edge [$end target_clk_edge]
        set clock [get_full_name [lindex [[$edge clock] sources] 0]]
        set type [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        if {[$end min_max] eq "max"} {
          set margin [expr {($delay - $latency + [$end margin]) * 1e12}]
          set key [list $name $clock setup_$type ${rf}_constraint]
        } else {
          set margin [expr {($latency - $delay + [$end margin]) * 1e12}]
          set key [list $name $clock hold_$type ${rf}_constraint]
        }
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

# Latest arrival at each output bit from each clock edge, less the edge's
# time. The launching clock edge is read from the path's tag.
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "* Filter *" $tag]} {
          continue
        }
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } $tag -> clock mark]} {
          error "cannot read the launching clock of $name from the tag '$tag'"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set source [sta::find_clock $clock]
        set arrival [expr {([$path arrival] - [$source time $edge]) * 1e12}]
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        set key [list $name [get_full_name [lindex [$source sources] 0]] $type cell_$rf]
        if {![dict exists $arrivals $key] || $arrival > [dict get $arrivals $key]} {
          dict set arrivals $key $arrival
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# The session's constraints as write_sdc gives them back, one command an
# element
proc written_constraints {} {
  close [file tempfile path]
  write_sdc -digits 6 $path
  set handle [open $path r]
  set commands {}
  set command ""
  foreach line [split [read $handle] \n] {
    append command [string trimright $line \\] " "
    if {![string match {*\\} $line] && [info complete $command]} {
      if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  close $handle
  file delete $path
  return $commands
}

# Delay at one load of a table over load, taken straight or extrapolated
# from the nearest two points, as OpenSTA does
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $loads $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Outputs that the constraints time for setup
set timed_outputs [dict keys [output_arrivals]]

set constraints [written_constraints]
set derates [lsearch -all -inline -glob $constraints "set_timing_derate *"]
set false_paths [lsearch -all -inline -glob $constraints "set_false_path *"]

# Level-wide late derate on cell delays
set factors [lsearch -all -inline -regexp $derates {^set_timing_derate (-cell_delay )?-late \S+$}]
if {[llength $factors] > 1 || [lsearch -regexp $derates {-(clock|data)\M}] >= 0} {
  error "no single late cell derate in the constraints"
}
set timing_derate [expr {[llength $factors] ? [lindex $factors 0 end] : 1.0}]

# write_timing_model launches every input at zero on OpenSTA's default
# arrival clock, which no exception between clocks names. The port budgets
# of the constraints can't be unset, since they have a reference pin, so
# the paths launched by the real clocks are false while the inputs are
# timed.
foreach port [all_inputs -no_clocks] {
  set_input_delay 0 -clock [sta::default_arrival_clock] -add_delay $port
}
set_false_path -from [all_clocks]

# Inputs with and without the derates
set derated_margins [input_margins]
unset_timing_derate
set nominal_margins [input_margins]

# write_timing_model takes the latest arrival at an output whatever false
# paths reach it, such as the top's setup false path through the slices'
# scan pins, so the outputs are timed without them.
unset_path_exceptions -from [all_clocks]
foreach command $false_paths {
  eval [regsub {^set_false_path} $command unset_path_exceptions]
}

# Outputs without and with the derates
set nominal_arrivals [output_arrivals]
foreach command $derates {
  eval $command
}
set derated_arrivals [output_arrivals]

# Every figure of the view is matched against the session without derates
# before it is replaced, so that a view written under other constraints, or
# corrected already, stops here.
set handle [open $liberty r]
set lines [split [read $handle] \n]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] \n]]} {
  error "$liberty is not in picoseconds"
}
if {[lsearch -regexp $lines {timing_type : combinational}] >= 0} {
  error "$liberty has input-to-output arcs, which are not corrected"
}

set tolerance 0.5
set corrected {}
set changes [dict create]
set pin ""
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set related ""
    set type ""
    set capacitance ""
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> value]} {
    set capacitance $value
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("(.+)"\);} $line -> axis]} {
    set loads [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^(\s*values\(")(.+)("\);)$} $line -> head numbers tail]} {
    set key [list $pin $related $type $table]
    set values [split $numbers ,]

    # Setup and hold of inputs take the derated margin.
    if {[regexp {^(setup|hold)_} $type]} {
      if {![dict exists $nominal_margins $key] || ![dict exists $derated_margins $key]} {
        error "no path for $type $table at $pin"
      }
      set nominal [dict get $nominal_margins $key]
      set written [lindex $values 0]
      if {abs($nominal - $written) > $tolerance} {
        error [format "%s %s %s is %.3f ps in %s and %.3f ps by path search" $pin $type $table $written \
          $liberty $nominal]
      }
      set value [dict get $derated_margins $key]
      set line $head[format %.5f $value]$tail
      dict lappend changes [lindex [split $type _] 0] [expr {$value - $written}]
      lappend corrected $key

    # Clock-to-output tables are shifted so that at the characterized load
    # they give the derated arrival divided by the late derate, since the
    # top derates these arcs of the view by its own factor (5%, as here).
    # The shift is taken from the written table, not from the arrival
    # without derates, because write_timing_model can leave a wrong offset
    # (-290 ps at the top's scan outputs) where every path to the output is
    # false for setup. Such a table is noted in the log and any other
    # mismatch stops the run.
    #
    # Hold at the outputs stays optimistic. One table serves both checks
    # and it holds the latest arrival, so the top takes its early derate of
    # the latest path, not of the earliest. Flat timing covers those holds.
    } elseif {[regexp {_edge$} $type] && [regexp {^cell_} $table]} {
      if {![dict exists $nominal_arrivals $key] || ![dict exists $derated_arrivals $key]} {
        error "no path for $type $table at $pin"
      }
      set nominal [dict get $nominal_arrivals $key]
      set characterized [table_value $loads $values $capacitance]
      if {abs($nominal - $characterized) > $tolerance} {
        set message [format "%s %s %s is %.3f ps at %s fF in %s and %.3f ps by arrival" $pin $type $table \
          $characterized $capacitance $liberty $nominal]
        if {$key in $timed_outputs} {
          error $message
        }
        puts "$message, with no path timed for setup: replaced"
      }
      set shift [expr {[dict get $derated_arrivals $key] / $timing_derate - $characterized}]
      if {abs($shift) >= 0.001} {
        set shifted {}
        foreach value $values {
          lappend shifted [format %.5f [expr {$value + $shift}]]
        }
        set line $head[join $shifted ,]$tail
      }
      dict lappend changes output $shift
      lappend corrected $key
    }
  }
  lappend output $line
}

# Every timed path has its arc in the view, and the reverse.
foreach found [list $nominal_margins $nominal_arrivals] {
  foreach key [dict keys $found] {
    if {$key ni $corrected} {
      error "the view has no arc for [join $key " "], which a path reaches"
    }
  }
}

set handle [open $liberty.new w]
puts -nonewline $handle [join $output \n]
close $handle
file rename -force $liberty.new $liberty

foreach {check label} {setup "setup arcs" hold "hold arcs" output "clock-to-output tables"} {
  set values [lsort -real [expr {[dict exists $changes $check] ? [dict get $changes $check] : {}}]]
  puts [format "%s: %d, moved by %+.1f to %+.1f ps" $label [llength $values] [lindex $values 0] \
    [lindex $values end]]
}
