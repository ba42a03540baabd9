# Top power grid: M1 and M2 rails, M5 and M6 straps in the strip, M7 over
# everything down to the slices' M6 pins, M8 and M9 for the bumps

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the bump mesh. The bumps land on the M9 straps, 50 um
# apart on each rail, so each rail has a strap every 25 um on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the spacing rules above M6, so the cut
# pitch is set on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 supply pins meet the M7 straps that cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells stats_slice -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memories: their M4 supply bars meet the M5 straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $::env(RESULTS)/2_2_pdn.odb
