# OCV derates into a level's Liberty view, one corner a session. Besides the
# derates, the view gains what write_timing_model leaves out:
# - setup and hold tables over the input edge (constrained_pin_transition),
#   where write_timing_model gives one value at the edge of its session;
# - an early clock-to-output arc beside the late one, where write_timing_model
#   gives the latest arrival for setup and hold alike. The two arcs stand
#   under complementary conditions on one data input (VIEW_WHEN_PIN), which
#   no mode of either level holds constant, so that a timer without state
#   takes both: the later for setup, the earlier for hold;
# - clock-to-output delay and transition tables timed at each external load
#   of the table, at the port, where write_timing_model gives the last
#   driver's own tables, which leave out the wire from the driver to the pin
#   (a view's edge at rd_data[18] read 25 ps in the top's context, against
#   69 ps flat).

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "correct one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set liberty $::env(RESULTS)/$::env(LEVEL)_$corner.lib
set when_pin $::env(VIEW_WHEN_PIN)

# Input edges of the constraint tables in ps, and the edge at which
# timing_model.tcl characterizes the data inputs
set constraint_slews {10 20 40 80 160 320}
set characterized_slew 40
# External loads of the clock-to-output tables in fF. A table's index is
# the pin's own capacitance in the view plus the external load, since a
# timer adds the two, as write_timing_model's tables do.
set output_loads {0 2 5 10 20 40 80}
set spef $::env(RESULTS)/$::env(LEVEL)_$corner.spef

# The session of timing_model.tcl, which wrote the view
read_db $::env(RESULTS)/6_final.odb
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(TEST_PORTS)]
unset_case_analysis [get_pins $::env(BIST_MODE_PIN)]
set_max_delay 10000 -from [get_ports $::env(TEST_PORTS)]
set_input_transition $characterized_slew [all_inputs -no_clocks]
set_input_transition 20 [get_ports clk]
read_spef $spef

# The condition pin is a data input of the level and no test port.
set when_port [get_ports -quiet $when_pin]
if {$when_port eq "" || [get_property $when_port direction] ne "input" \
      || $when_pin in [concat $::env(TEST_PORTS) clk]} {
  error "VIEW_WHEN_PIN $when_pin is no data input of $::env(LEVEL)"
}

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

# Latest (max) or earliest (min) arrival at each output bit from each clock
# edge, less the edge's time. The launching clock edge is read from the
# path's tag.
proc output_arrivals {min_max} {
  sta::worst_slack_cmd $min_max
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "* Filter *" $tag]} {
          continue
        }
        if {![regexp "^\\S+ \\S+ \[v^\]$min_max (\\S+) (\[v^\]) " $tag -> clock mark]} {
          error "cannot read the launching clock of $name from the tag '$tag'"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set source [sta::find_clock $clock]
        set arrival [expr {([$path arrival] - [$source time $edge]) * 1e12}]
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        set key [list $name [get_full_name [lindex [$source sources] 0]] $type cell_$rf]
        if {![dict exists $arrivals $key]
            || ($min_max eq "max" && $arrival > [dict get $arrivals $key])
            || ($min_max eq "min" && $arrival < [dict get $arrivals $key])} {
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
set timed_outputs [dict keys [output_arrivals max]]

set constraints [written_constraints]
set derates [lsearch -all -inline -glob $constraints "set_timing_derate *"]
set false_paths [lsearch -all -inline -glob $constraints "set_false_path *"]

# Level-wide late and early derates on cell delays
if {[lsearch -regexp $derates {-(clock|data)\M}] >= 0} {
  error "derates on clock or data paths alone in the constraints"
}
foreach side {late early} {
  set factors [lsearch -all -inline -regexp $derates "^set_timing_derate (-cell_delay )?-$side \\S+\$"]
  if {[llength $factors] > 1} {
    error "no single $side cell derate in the constraints"
  }
  set timing_derate($side) [expr {[llength $factors] ? [lindex $factors 0 end] : 1.0}]
}

# write_timing_model launches every input at zero on OpenSTA's default
# arrival clock, which no exception between clocks names. The port budgets
# of the constraints can't be unset, since they have a reference pin, so
# the paths launched by the real clocks are false while the inputs are
# timed.
foreach port [all_inputs -no_clocks] {
  set_input_delay 0 -clock [sta::default_arrival_clock] -add_delay $port
}
set_false_path -from [all_clocks]

# Inputs with the derates at each edge of the tables, and without them at
# the edge that write_timing_model characterized
set derated_margins [dict create]
foreach slew $constraint_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  dict set derated_margins $slew [input_margins]
}
set_input_transition $characterized_slew [all_inputs -no_clocks]
unset_timing_derate
set nominal_margins [input_margins]

# write_timing_model takes the latest arrival at an output whatever false
# paths reach it, such as the top's setup false path through the slices'
# scan pins, so the outputs are timed without them.
unset_path_exceptions -from [all_clocks]
foreach command $false_paths {
  eval [regsub {^set_false_path} $command unset_path_exceptions]
}

# Outputs without and with the derates, latest and earliest
set nominal_arrivals [output_arrivals max]
foreach command $derates {
  eval $command
}

# Slew at each output port, the latest (max) or earliest (min)
proc output_slews {min_max} {
  set slews [dict create]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      dict set slews [get_full_name $port] $rf [get_property $port slew_${min_max}_$rf]
    }
  }
  return $slews
}

# Derated arrivals and slews at each external load. OpenSTA keeps a net's
# reduced parasitics when its load changes, so the parasitics are read again
# at each load, and the first load is timed again at the end: a difference
# there stops the run.
proc output_figures {} {
  global spef
  read_spef $spef
  return [dict create late [output_arrivals max] early [output_arrivals min] \
    late_slew [output_slews max] early_slew [output_slews min]]
}
set figures [dict create]
foreach load $output_loads {
  set_load $load [all_outputs]
  dict set figures $load [output_figures]
}
set_load [lindex $output_loads 0] [all_outputs]
set again [output_figures]
foreach item {late early} {
  dict for {key arrival} [dict get $figures [lindex $output_loads 0] $item] {
    if {abs([dict get $again $item $key] - $arrival) > 0.05} {
      error [format "%s arrival at %s: %.3f ps, and %.3f ps when timed again" $item [join $key " "] \
        $arrival [dict get $again $item $key]]
    }
  }
}
set derated_arrivals [dict get $figures [lindex $output_loads 0] late]
set early_arrivals [dict get $figures [lindex $output_loads 0] early]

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
if {[lsearch -regexp $lines {^\s*when : }] >= 0 || [lsearch -regexp $lines {constraint_slew}] >= 0} {
  error "$liberty is corrected already"
}

proc number_list {values} {
  set numbers {}
  foreach value $values {
    lappend numbers [format %.5f $value]
  }
  return [join $numbers ", "]
}

set tolerance 0.5
set corrected {}
set changes [dict create]
set pin ""
set output {}
set template_written 0
set group_start -1
foreach line $lines {
  # The constraint tables' template goes ahead of the first bus type or cell.
  if {!$template_written && [regexp {^\s*(type|cell)\s*\(} $line]} {
    lappend output "  lu_table_template(constraint_slew) {" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[number_list $constraint_slews]\");" \
      "  }"
    set template_written 1
  }
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
    set related ""
    set type ""
    set capacitance ""
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> value]} {
    set capacitance $value
  } elseif {[regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set group_start [llength $output]
    set group_end "$indent\}"
    set early_lines [dict create]
    set type_line -1
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set type_line [llength $output]
  } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
  } elseif {[regexp {^\s*index_1\("(.+)"\);} $line -> axis]} {
    set loads [split [string map {" " ""} $axis] ,]
  } elseif {[regexp {^(\s*)(values\(")(.+)("\);)$} $line -> space head numbers tail]} {
    set key [list $pin $related $type $table]
    set values [split $numbers ,]

    # Setup and hold of inputs take the derated margin at each input edge:
    # the scalar table becomes one over the constrained pin's transition.
    if {[regexp {^(setup|hold)_} $type]} {
      if {![dict exists $nominal_margins $key]} {
        error "no path for $type $table at $pin"
      }
      if {$template ne "scalar" || [llength $values] != 1} {
        error "$pin $type $table is no scalar in $liberty"
      }
      set nominal [dict get $nominal_margins $key]
      set written [lindex $values 0]
      if {abs($nominal - $written) > $tolerance} {
        error [format "%s %s %s is %.3f ps in %s and %.3f ps by path search" $pin $type $table $written \
          $liberty $nominal]
      }
      set table_values {}
      foreach slew $constraint_slews {
        if {![dict exists $derated_margins $slew $key]} {
          error "no path for $type $table at $pin at an input edge of $slew ps"
        }
        lappend table_values [dict get $derated_margins $slew $key]
      }
      lset output end [string map {(scalar) (constraint_slew)} [lindex $output end]]
      lappend output "${space}index_1(\"[number_list $constraint_slews]\");"
      set line $space$head[number_list $table_values]$tail
      set value [dict get $derated_margins $characterized_slew $key]
      dict lappend changes [lindex [split $type _] 0] [expr {$value - $written}]
      set spread [expr {[tcl::mathfunc::max {*}$table_values] - [tcl::mathfunc::min {*}$table_values]}]
      dict lappend changes [lindex [split $type _] 0]_spread $spread
      lappend corrected $key

    # Clock-to-output tables are timed at each external load: delays take
    # the derated arrival divided by the top's derate of the same side (5%
    # in both levels' constraints), since the top derates these arcs of the
    # view by its own factors, and transitions the slew at the port. The
    # late arc takes the latest arrival and its slew, and its copy, the
    # early arc, the earliest. The written table is matched at the pin's
    # capacitance against the arrival without derates first. There
    # write_timing_model can leave a wrong offset (-290 ps at the top's scan
    # outputs) where every path to the output is false for setup; such a
    # table is noted in the log and any other mismatch stops the run.
    } elseif {[regexp {_edge$} $type] && [regexp {^(cell_(rise|fall)|(rise|fall)_transition)$} $table]} {
      set rf [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
      set key [list $pin $related $type cell_$rf]
      if {![dict exists $nominal_arrivals $key] || ![dict exists $derated_arrivals $key]
          || ![dict exists $early_arrivals $key]} {
        error "no path for $type $table at $pin"
      }
      if {![regexp {index_1\(} [lindex $output end]]} {
        error "$pin $type $table has no index of its own in $liberty"
      }
      if {[string match "cell_*" $table]} {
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
      }
      set index {}
      foreach side {late early} {
        set timed($side) {}
      }
      foreach load $output_loads {
        lappend index [expr {$capacitance + $load}]
        foreach side {late early} {
          if {[string match "cell_*" $table]} {
            set value [expr {[dict get $figures $load $side $key] / $timing_derate($side)}]
          } else {
            set value [dict get $figures $load ${side}_slew $pin $rf]
          }
          if {$value <= 0} {
            error "$pin $type $table: $side value $value at $load fF"
          }
          lappend timed($side) $value
        }
      }
      lset output end "${space}index_1(\"[number_list $index]\");"
      set line $space$head[number_list $timed(late)]$tail
      dict set early_lines [llength $output] $space$head[number_list $timed(early)]$tail
      if {[string match "cell_*" $table]} {
        dict lappend changes output [expr {[lindex $timed(late) 0] - $characterized}]
        dict lappend changes early [expr {[lindex $timed(early) 0] - [lindex $timed(late) 0]}]
        lappend corrected $key
      } else {
        dict lappend changes transition [expr {[lindex $timed(late) 0] - [table_value $loads $values $capacitance]}]
      }
    }
  }
  lappend output $line

  # A clock-to-output group ends: it takes the condition, and its early copy
  # follows with the opposite one.
  if {$group_start >= 0 && $line eq $group_end} {
    if {[regexp {_edge$} $type]} {
      if {[dict size $early_lines] != 4 || $type_line < 0} {
        error "the $type group of $pin has [dict size $early_lines] delay and transition tables, not 4"
      }
      set group [lrange $output $group_start end]
      set indent [regsub {\S.*} [lindex $output $type_line] ""]
      set offset [expr {$type_line - $group_start}]
      set late_group [linsert $group [expr {$offset + 1}] "${indent}when : \"$when_pin\";"]
      set early_group $group
      dict for {index early_line} $early_lines {
        lset early_group [expr {$index - $group_start}] $early_line
      }
      set early_group [linsert $early_group [expr {$offset + 1}] "${indent}when : \"!$when_pin\";"]
      set output [concat [lrange $output 0 [expr {$group_start - 1}]] $late_group $early_group]
    }
    set group_start -1
  }
}
if {!$template_written} {
  error "$liberty has no bus type or cell"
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

# Changes against the written view, and the setup and hold tables' spread
# over the input edges, in ps
foreach {check label} {
    setup "setup arcs at 40 ps, change"
    hold "hold arcs at 40 ps, change"
    setup_spread "setup tables, spread over the input edges"
    hold_spread "hold tables, spread over the input edges"
    output "clock-to-output delays at the pin's capacitance, change"
    early "early clock-to-output delays, against the late"
    transition "clock-to-output transitions at the pin's capacitance, change"} {
  set values [lsort -real [expr {[dict exists $changes $check] ? [dict get $changes $check] : {}}]]
  if {[llength $values] == 0} {
    error "no $label in $liberty"
  }
  puts [format "%s: %d tables, %+.1f to %+.1f ps" $label [llength $values] [lindex $values 0] [lindex $values end]]
}
