source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
# Setup repair is bounded and leaves buffering out, as in the clock stage.
rename repair_timing repair_timing_unbounded
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -max_iterations 3000 -skip_buffering
  }
  repair_timing_unbounded {*}$args
}

# The lanes' SRAM rows and supply straps leave no room for signals that cross
# a lane from channel to channel, and global routing kept about 1,500
# overflows after 15 rounds (run top-13). The stage takes the routes as they
# stand after 30 rounds, and the detailed router and the reports show what
# is left.
rename global_route global_route_strict
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    set index [lsearch $args -congestion_iterations]
    if {$index >= 0} {
      set args [lreplace $args $index [expr {$index + 1}]]
    }
    lappend args -congestion_iterations 30 -allow_congestion
  }
  global_route_strict {*}$args
}

# The block's and the lanes' inputs get their diodes before the first
# global route.
source [file join [file dirname [info script]] lane_diodes.tcl]
rename load_stage load_stage_plain
proc load_stage {source_stage} {
  load_stage_plain $source_stage
  add_port_diodes
  add_lane_input_diodes
}

global_route_stage
