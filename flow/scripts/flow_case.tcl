# The flow's own checks on one stage database, with a deliberately bad
# input from tests/cases/flow_checks when CASE is set. The database is the
# global placement, whose cells are off their rows, so supplies are checked
# by pin.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
read_db $::env(RESULTS)/$::env(STAGE).odb
if {[info exists ::env(CASE)] && [file extension $::env(CASE)] eq ".tcl"} {
  source $::env(CASE)
}
if {[info exists ::env(CASE)] && [file extension $::env(CASE)] eq ".sdc"} {
  read_constraints $::env(CASE)
} else {
  read_constraints $::env(SDC_DIR)/$::env(LEVEL)_func.sdc
}
check_constraints
check_macros
check_supplies 0
puts "flow checks passed"
