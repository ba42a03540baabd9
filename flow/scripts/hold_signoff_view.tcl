# Hold paths of the routed database, timed as sign-off times one mode at FF

foreach library $::env(SIGNOFF_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# Sign-off reads the parasitics before and after the constraints, since
# the SDC asks for clock arrivals while it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name {SIGNOFF_CORNER SIGNOFF_ROLE SIGNOFF_MODE} {
  set ::$name $::env($name)
}
set here [pwd]
cd $::env(PROJECT_ROOT)
foreach file $::env(MODE_SDC) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

source [file join [file dirname [info script]] hold_path_dump.tcl]
