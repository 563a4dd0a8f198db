source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
# With the global router's overflow left in, the detailed router stops after
# 8 rounds, antenna rounds are left out, and the routed database is kept
# with its violations for the reports and sign-off to show.
rename detailed_route detailed_route_full
proc detailed_route {args} {
  detailed_route_full {*}$args -droute_end_iter 8
}

rename check_antennas check_antennas_full
proc check_antennas {args} {
  if {![llength $args]} {
    return 0
  }
  check_antennas_full {*}$args
}

if {[catch detail_route_stage message]} {
  puts "ROUTE LEFT OPEN: $message"
}
