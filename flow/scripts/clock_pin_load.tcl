# Effective load of a level's clock pin in its Liberty view, one corner a session

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "correct one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set liberty $::env(RESULTS)/$::env(LEVEL)_$corner.lib
set spef $::env(RESULTS)/$::env(LEVEL)_$corner.spef
set clock_port clk

# write_timing_model gives the clock pin the whole capacitance of the net,
# and the level above charges its driver with that as one lumped load. In
# the slice half of it lies behind a 1.3 kohm wire, and the view clocked the
# registers 2.9 ps late. The pin gets instead the lumped load at which the
# cell that ends the top's spines takes as long as on the net itself.
set driver_cell BUFx12f_ASAP7_75t_L
set input_slew 20

read_db $::env(RESULTS)/6_final.odb
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_input_transition $input_slew [get_ports $clock_port]

# The clock net as the port sees it, before any change
set block [ord::get_db_block]
set port [$block findBTerm $clock_port]
set clock_net [$port getNet]
set clock_net_name [$clock_net getName]

# The driver takes the port's place on the clock net, and a second one of
# its kind drives a lumped load of its own. Both hang on the port, so that
# they see one input edge.
set master [[ord::get_db] findMaster $driver_cell]
if {$master eq "NULL"} {
  error "no master $driver_cell"
}
set input_net [odb::dbNet_create $block view_clock_input]
set load_net [odb::dbNet_create $block view_clock_load]
set driver [odb::dbInst_create $block $master view_clock_driver]
set reference [odb::dbInst_create $block $master view_clock_reference]
$port connect $input_net
[$driver findITerm A] connect $input_net
[$driver findITerm Y] connect $clock_net
[$reference findITerm A] connect $input_net
[$reference findITerm Y] connect $load_net

# The level's parasitics, with the port's node on the clock net renamed to
# the driver's output
set handle [open $spef r]
set lines [split [read $handle] \n]
close $handle
set name_map [dict create]
set clock_index ""
set output {}
set in_clock_net 0
set renamed 0
foreach line $lines {
  if {$clock_index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq $clock_net_name} {
    set clock_index $index
  }
  if {[regexp {^\*D_NET (\S+) } $line -> net]} {
    set in_clock_net [expr {$net eq $clock_index || $net eq $clock_net_name}]
  } elseif {$in_clock_net && $line eq "*P $clock_port I"} {
    set line "*I view_clock_driver:Y O"
    incr renamed
  } elseif {$in_clock_net && [regexp {^\d+ } $line]} {
    set words {}
    foreach word [split $line " "] {
      if {$word eq $clock_port} {
        set word view_clock_driver:Y
        incr renamed
      }
      lappend words $word
    }
    set line [join $words " "]
  } elseif {$line eq "*END"} {
    set in_clock_net 0
  }
  lappend output $line
}
if {$renamed < 2} {
  error "the clock port's node was renamed $renamed times in $spef"
}
set renamed_spef [file join [file dirname $liberty] $::env(LEVEL)_${corner}_clock_pin.spef]
set handle [open $renamed_spef w]
puts $handle [join $output \n]
close $handle
read_spef $renamed_spef
file delete $renamed_spef

# Delay of each driver for one edge
proc driver_delay {instance rf} {
  set input [get_property [get_pins $instance/A] arrival_max_$rf]
  set output [get_property [get_pins $instance/Y] arrival_max_$rf]
  return [expr {$output - $input}]
}

# The view as timing_margins.tcl left it, with the pin's whole capacitance
set handle [open $liberty r]
set view_lines [split [read $handle] \n]
close $handle
if {[lsearch -regexp $view_lines {rise_capacitance}] >= 0} {
  error "$liberty has edge capacitances already"
}
set lumped ""
set pin ""
foreach line $view_lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
  } elseif {$pin eq $clock_port && [regexp {^\s*capacitance : (\S+);} $line -> lumped]} {
    break
  }
}
if {$lumped eq "" || $lumped <= 0} {
  error "no capacitance of pin $clock_port in $liberty"
}
puts [format "lumped capacitance of %s in the view: %.4f fF" $clock_port $lumped]

# The lumped load at which the second driver takes as long as the first, by
# bisection
set pin_loads [dict create]
foreach rf {rise fall} {
  set low 0.0
  set high [expr {2 * $lumped}]
  set_load 0 [get_nets view_clock_load]
  sta::worst_slack_cmd max
  set target [driver_delay view_clock_driver $rf]
  for {set step 0} {$step < 40} {incr step} {
    set load [expr {($low + $high) / 2}]
    set_load $load [get_nets view_clock_load]
    sta::worst_slack_cmd max
    if {[driver_delay view_clock_reference $rf] < $target} {
      set low $load
    } else {
      set high $load
    }
  }
  set load [expr {($low + $high) / 2}]
  if {abs([driver_delay view_clock_reference $rf] - $target) > 0.05} {
    error [format "no lumped load matches the %s delay of %.3f ps" $rf $target]
  }
  dict set pin_loads $rf $load
  puts [format "%s: %s takes %.3f ps on the clock net, and as long at %.4f fF" $rf $driver_cell $target $load]
}

# The view's clock pin gets a capacitance for each edge.
set output {}
set pin ""
set written 0
foreach line $view_lines {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
  } elseif {$pin eq $clock_port && [regexp {^(\s*)capacitance : (\S+);} $line -> space value]} {
    lappend output [format "%scapacitance : %.4f;" $space [tcl::mathfunc::max {*}[dict values $pin_loads]]]
    lappend output [format "%srise_capacitance : %.4f;" $space [dict get $pin_loads rise]]
    lappend output [format "%sfall_capacitance : %.4f;" $space [dict get $pin_loads fall]]
    incr written
    continue
  }
  lappend output $line
}
if {$written != 1} {
  error "found $written capacitances of pin $clock_port in $liberty"
}
set handle [open $liberty w]
puts -nonewline $handle [join $output \n]
close $handle
