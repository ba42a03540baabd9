# Links between two partitions: a buffer by the driving pin and one by
# each receiving pin. A partition's Liberty view gives its setup and hold
# at one input slew (40 ps) and its clock-to-output from the block's own
# output buffer, so an unbuffered link of 95 um between two slices read
# each view about 2.6 ps optimistic for hold against flat timing (170 ps
# of slew into the receiving pin, 28.7 fF on the driving one). With the
# buffers each partition pin sees a short wire and one cell, close to the
# conditions of its view.
#
# Sourced by place.tcl ahead of repair_design, where PARTITION_MASTERS
# names the hardened partitions' masters. The buffers are placed just
# outside the partition's edge at the pin and legalized with the rest.

proc link_buffer_location {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "link buffers: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # One micron outside the nearest edge of the partition
  set box [[$iterm getInst] getBBox]
  set gap [expr {$units}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance lx ly
  return [list [expr {double($lx) / $units}] [expr {double($ly) / $units}]]
}

proc link_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set partitions $::env(PARTITION_MASTERS)
  set links {}
  foreach net [$block getNets] {
    set driver ""
    set receivers {}
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $partitions [[[$iterm getInst] getMaster] getName]] < 0} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend receivers $iterm
      }
    }
    if {$driver ne "" && [llength $receivers] > 0} {
      lappend links [list [$net getName] $driver $receivers]
    }
  }
  set index 0
  foreach link $links {
    lassign $link net_name driver receivers
    # By each receiving pin
    foreach iterm $receivers {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set name link_rx_buffer_$index
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [link_buffer_location $iterm] -buffer_name $name -net_name link_rx_net_$index
      set new [get_full_name [get_cells -of_objects [sta::net_driver_pins [get_nets -of_objects $pin]]]]
      if {![string match "${name}*" $new]} {
        error "link buffers: [get_full_name $pin] is driven by $new, not by the new buffer"
      }
      incr index
    }
    # By the driving pin, for all the loads of its net
    set out [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net [get_nets -of_objects $out]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_full_name $pin] ne [get_full_name $out]} {
        lappend loads $pin
      }
    }
    set name link_tx_buffer_$index
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
      -location [link_buffer_location $driver] -buffer_name $name -net_name link_tx_net_$index
    set new [get_full_name [get_cells -of_objects [sta::net_driver_pins [get_nets -of_objects [lindex $loads 0]]]]]
    if {![string match "${name}*" $new]} {
      error "link buffers: the loads of [get_full_name $out] are driven by $new, not by the new buffer"
    }
    incr index
  }
  puts "link buffers: [llength $links] links between partitions, $index buffers of $buffer_cell"
  return [llength $links]
}

if {[info exists ::env(PARTITION_MASTERS)]} {
  if {[link_buffers $::env(LINK_BUFFER_CELL)] == 0} {
    error "link buffers: no net joins two of $::env(PARTITION_MASTERS)"
  }
}
