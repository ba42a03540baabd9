# A check on the detailed router's log, which the ECO stage runs: the router's
# violations at its end, read from the last "Number of violations" line. A
# log without one, or a count above zero, fails. Run as a script, it checks
# the log file that it is given (make check-flow-cases).

proc check_router_log {log} {
  set counts [regexp -all -inline -line {Number of violations = (\d+)\.?$} $log]
  if {![llength $counts]} {
    error "the router's log has no count of violations"
  }
  set count [lindex $counts end]
  if {$count > 0} {
    error "the detailed router ended with $count violations"
  }
}

if {[info exists ::argv0] && [file tail $::argv0] eq "router_check.tcl"} {
  set file [open [lindex $::argv 0]]
  set log [read $file]
  close $file
  if {[catch {check_router_log $log} message]} {
    puts stderr "router check: $message"
    exit 1
  }
  puts "router check: no violation at the end"
}
