# Kit and macro views for one level, at the corners named in CORNERS

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Corners
set kit_corner [dict create slow SS fast FF typical TT]
set corners $::env(CORNERS)
define_corners {*}$corners

foreach corner $corners {
  set kit [dict get $kit_corner $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }

  # The fakeram views are typical only and serve every corner.
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }

  # Hardened blocks have a view for each corner.
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach block $::env(BLOCK_LIBS) {
      read_liberty -corner $corner [string map [list CORNER $corner] $block]
    }
  }
}
