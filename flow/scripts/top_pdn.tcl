# Top power grid: M1 and M2 rails, M5 and M6 straps in the strip, M7 over
# everything down to the slices' M6 pins, M8 and M9 for the bumps

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULTS)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the bump mesh. The bumps land on the vertical M9
# straps, 50 um apart on each rail and VSS 12.5 um off VDD, so M9 has one
# strap of each rail every 25 um. Most of the drop into the slices was
# along M9 from a bump to the next M8 strap and along M7 to the slices' M6
# pins, so M8 runs at twice M9's density, M8 and M9 take their widest
# straps, and M7, which carries no signal here, runs at the M6 pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 6.0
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
