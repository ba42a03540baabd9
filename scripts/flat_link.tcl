# Both levels linked flat in sta at one corner, with their parasitics

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set kit [dict get {slow SS fast FF typical TT} $::env(CORNER)]

foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}

# The memories have typical views only, which serve every corner.
foreach memory {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $nldm/$memory.lib
}

# The slice's own netlist stands under each instance in place of its
# timing model.
read_verilog $::env(SLICE_VIEWS).v
read_verilog $::env(TOP_VIEWS).v
link_design -no_black_boxes stats_top

set slices [get_cells -filter "ref_name == stats_slice" *]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}
read_spef $::env(TOP_VIEWS).spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_VIEWS).spef
}

# Whether the clock tree is built, from the largest number of register and
# memory clock pins on one net: before the tree a root gate drives
# thousands of them, after it a leaf buffer drives a few dozen.
proc clock_tree_state {} {
  set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set sinks [concat [all_registers -clock_pins] \
    [get_pins -of_objects $memories -filter "direction == input && lib_pin_name =~ *clk"]]
  set fanout [dict create]
  foreach pin $sinks {
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
  }
  set largest 0
  set widest ""
  dict for {net count} $fanout {
    if {$count > $largest} {
      set largest $count
      set widest $net
    }
  }
  return [list [expr {$largest <= 200}] $widest $largest]
}

# Drivers whose nets the SPEF covers only in part, which happens where a net
# has the name of an instance. The list goes to the given file.
proc partial_parasitics {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
    error "cannot read the parasitic annotation report $file"
  }
  return $count
}
