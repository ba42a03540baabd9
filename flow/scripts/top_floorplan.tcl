# Top floorplan: the four slices in a row along the north edge, the top's
# logic and memories in a strip below them

source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design stats_top
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin 1.080

set slices [macro_order stats_slice]
set row_buffers [macro_order fakeram_256x64]
set results [macro_order fakeram7_256x32]
if {[llength $slices] != 4 || [llength $row_buffers] != 4 || [llength $results] != 1} {
  error "expected 4 slices, 4 row buffers and 1 results store"
}
lassign [master_size stats_slice] slice_width slice_height
lassign [master_size fakeram_256x64] buffer_width buffer_height
lassign [master_size fakeram7_256x32] results_width results_height

# Outline. The channels between slices hold no cells. The strip takes the
# top's cells at the slice's density, but never less than 65 um, which the
# slices' 1,200 south-edge pins and the pixel pipelines under them need.
set channel 10.0
# place_macro moves each slice up to one M5 track east to put its pins on
# the tracks, so the core gets that track to spare.
set width [expr {4 * $slice_width + 3 * $channel + 0.048}]
set width [expr {ceil($width / $site_width) * $site_width}]
set own {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stats_slice"} {
    lappend own $inst
  }
}
set strip [expr {max(65.0, [area_um2 $own] / 0.53 / $width)}]
set strip [expr {ceil($strip / $row_height) * $row_height}]
set height [expr {ceil(($strip + $slice_height) / $row_height) * $row_height}]
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
lassign $core llx lly urx ury
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices, west to east, against the north edge
foreach slice $slices index {0 1 2 3} {
  set x [expr {$llx + $index * ($slice_width + $channel)}]
  place_from_top $slice $x $ury R0
}
set strip_top [expr {[[[$block findInst [lindex $slices 0]] getBBox] yMin] / double($dbu)}]

# Row buffers at the south-west corner beside the phase-detect pins, as two
# pairs facing across a 12 um channel: left copy mirrored (pins east), right
# copy not (pins west). Names order them left0, left1, right0, right1.
lassign $row_buffers left0 left1 right0 right1
set x $llx
foreach {left right} [list $left0 $right0 $left1 $right1] {
  place_from_bottom $left $x $lly MY
  place_from_bottom $right [expr {$x + $buffer_width + 12.0}] $lly R0
  set x [expr {$x + 2 * $buffer_width + 12.0 + 4.0}]
}

# Results store on the south edge midway along the strip, east of the
# correlator and fit and west of the streamer, pins toward the fit.
set x [expr {($llx + $urx) / 2.0}]
place_from_bottom [lindex $results 0] $x $lly R0

# Rows: none in the channels between slices, and a keep-out around the
# memories as in the slice
cut_rows -halo_width_x 1.0 -halo_width_y 0.54
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($strip_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
foreach index {0 1 2} {
  set x0 [expr {$llx + ($index + 1) * $slice_width + $index * $channel}]
  create_blockage -region [list $x0 $strip_top [expr {$x0 + $channel}] $ury]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54

puts [format "floorplan: core %.2f x %.2f um, strip %.2f um, own cells %.0f um2" \
  $width $height $strip [area_um2 $own]]

# Ports. Pixel streams and phase detect on the west edge, pixels at the
# top of the strip where their pipelines run under the slices; statistics
# on the east edge; ring, TAP, clocks, resets and test on the south edge.
set pin_pitch 0.192
set west [ports_of {pix0_* pix1_* pix2_* pix3_* pd_*}]
set east [ports_of {st_*}]
set south_west [ports_of {test_mode scan_en scan_in* tck tms tdi tdo trst_n}]
set scan_outputs [ports_of {scan_out*}]
set south_centre [ports_of {rst_n clk ring_clk ring_rst_n}]
set south_east [ports_of {ring_in_* ring_out_*}]
check_all_placed [concat $west $east $south_west $south_centre $south_east $scan_outputs]

set y [expr {$strip_top - 2.0}]
foreach name $west {
  place_edge_pin $name west $y
  set y [expr {$y - $pin_pitch}]
}
set y [expr {($lly + $strip_top) / 2.0 + [llength $east] * $pin_pitch / 2.0}]
foreach name $east {
  place_edge_pin $name east $y
  set y [expr {$y - $pin_pitch}]
}
set centre [expr {($llx + $urx) / 2.0}]
set x [expr {$centre - 2.0 - [llength $south_west] * $pin_pitch}]
foreach name $south_west {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch}]
}
set x [expr {$centre - 0.96}]
foreach name $south_centre {
  place_edge_pin $name south $x
  set x [expr {$x + 0.48}]
}
set x [expr {$centre + 2.0}]
foreach name $south_east {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch}]
}

# Scan outputs below slice 3's scan outputs, where the chains leave the
# slices. Each chain ends on the top's own lockup latch at its port, so the
# data leaves half a cycle after the launch.
set last_slice [$block findInst [lindex $slices end]]
set slice_pin [[[$last_slice getMaster] findMTerm "scan_out\[0\]"] getBBox]
set x [expr {([[$last_slice getBBox] xMin] + [$slice_pin xMin]) / double($dbu)}]
foreach name $scan_outputs {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch}]
}

write_db $::env(RESULTS)/2_1_floorplan.odb
