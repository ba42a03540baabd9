# Slice floorplan: outline from the netlist's area, macros at the north
# edge, ports on the south edge

source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design stats_slice
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] floorplan_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin 1.080


set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Register files pair up by bank, and a name carries its bank before its
# copy, so name order gives bank 0 copy 0, bank 0 copy 1 and so on.
set register_files [macro_order fakeregfile_128x64]
set zone_stores [macro_order fakeram7_64x256]
if {[llength $register_files] != 4 || [llength $zone_stores] != 2} {
  error "expected 4 register files and 2 zone stores, found [llength $register_files] and [llength $zone_stores]"
}

# Place the six macros against the north-west and north-east corners of
# the core given as llx lly urx ury.
proc place_slice_macros {core} {
  global register_files zone_stores channel stack_gap
  lassign $core llx lly urx ury
  lassign [master_size fakeregfile_128x64] file_width file_height
  lassign [master_size fakeram7_64x256] store_width store_height

  # Register files: bank 0 above bank 1, copy 0 mirrored on the west so
  # that both copies face the bank's channel. Stacked macros stand a gap
  # apart: abutting zone stores left an M4 spacing fault between their pins.
  foreach {copy0 copy1} $register_files tier {1 2} {
    set top [expr {$ury - ($tier - 1) * ($file_height + $stack_gap)}]
    place_from_top $copy0 $llx $top MY
    place_from_top $copy1 [expr {$llx + $file_width + $channel}] $top R0
  }

  # Zone stores: stacked on the east edge, pins west toward the corridor.
  foreach store $zone_stores tier {1 2} {
    set top [expr {$ury - ($tier - 1) * ($store_height + $stack_gap)}]
    place_from_top $store [expr {$urx - $store_width}] $top R0
  }
}

# Outline fixed at RTL freeze: 2:1 tall, sized then for 53% utilization
# with the taps, 1,559 sites by 624 rows of core.
set channel 12.0
set stack_gap 1.08
set width [expr {1559 * $site_width}]
set height [expr {624 * $row_height}]
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_slice_macros $core

# Keep-out of 1 um beside each macro and two rows above and below it
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
set tap_area [area_um2 $taps]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, taps %.0f um2, utilization %.1f%%" \
  $width $height [area_um2 $cells] [area_um2 $macros] $tap_area \
  [expr {100.0 * ([area_um2 $cells] + [area_um2 $macros] + $tap_area) / ($width * $height)}]]

# Ports on the south edge, west to east: configuration, pixels, then the
# clock and reset at the centre, then readout, status, BIST and scan.
set west_groups {cfg_bpf1_* cfg_bpf0_* cfg_luma_weight* cfg_hist_* cfg_bayer* cfg_zone_* pix_record pix_copy pix_tlast pix_tuser pix_tvalid pix_tdata*}
set east_groups {rd_req rd_copy rd_addr* rd_valid rd_data* ready frame_done frame_abort bist_mode bist_valid bist_write bist_addr* bist_data bist_last bist_fail* bist_done test_mode scan_en scan_in* scan_out*}

set pin_pitch 0.192
set centre [expr {$margin + $width / 2.0}]
set west [ports_of $west_groups]
set east [ports_of $east_groups]
check_all_placed [concat $west $east rst_n clk]

# The clock sits on the centre track and the reset beside it, with the
# groups from 1 um either side.
place_edge_pin clk south $centre
place_edge_pin rst_n south [expr {$centre - 0.48}]
set x [expr {$centre - 1.0 - ([llength $west] - 1) * $pin_pitch}]
foreach name $west {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch}]
}
set x [expr {$centre + 1.0}]
foreach name $east {
  place_edge_pin $name south $x
  set x [expr {$x + $pin_pitch}]
}

write_db $::env(RESULTS)/2_1_floorplan.odb
