source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 4_clock

read_kit {slow fast} $macro_cells
read_db $build_dir/3_place.odb
read_sdc $sdc_file
kit_set_rc
apply_routing_settings
set_dont_use $kit_dont_use

# scan_en is left free, as in the shift mode, so that its paths get hold
# repair as well.
unset_case_analysis [get_ports scan_en]

# CLOCK WIRES
# The platform estimates clock wires at 2.49 ohm per um, about 5.6 times
# the extraction rules' Metal2 to Metal5, so the tree builder would balance
# its branches against wires that the router makes far faster.
foreach corner {slow fast} {
  set_wire_rc -clock -layer Metal4 -corner $corner
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster holds at
# most 8 sinks. The root's buffers stand about 100 um apart.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# FLOP CLOCK SPREAD
# The tree builder balances the engine's gated branch against the ungated
# registers and the slot gates only coarsely, and on global routes the
# engine's flops come about 0.4 ns before the rest. The flops' arrivals are
# therefore taken on global routes, and each round delays the highest clock
# nets whose flops are all early by a copy of their driver, until every flop
# lies within the bound of the latest. Only buffer-driven nets are delayed.
# The stage fails when the rounds run out.
proc clock_net_parent {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return ""
  }
  return [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
}

set spread_flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend spread_flops $pin
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion

for {set round 0} {1} {incr round} {
  estimate_parasitics -global_routing
  set arrivals {}
  foreach pin $spread_flops {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  puts [format "Flop clock arrivals, round %d: %.3f to %.3f ns, spread %.3f ns" \
    $round $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $clock_spread_bound} {
    break
  }
  if {$round == $clock_spread_rounds} {
    error [format "flop clock spread %.3f ns over the bound of %.3f ns after %d rounds" \
      [expr {$latest - $earliest}] $clock_spread_bound $round]
  }

  # Latest flop below each clock net
  set net_latest {}
  foreach item $arrivals {
    lassign $item pin arrival
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
      if {![dict exists $net_latest $net] || [dict get $net_latest $net] < $arrival} {
        dict set net_latest $net $arrival
      }
      set net [clock_net_parent $net]
    }
  }

  # Highest nets with only early flops
  set floor [expr {$latest - $clock_spread_bound}]
  set early_nets {}
  foreach item $arrivals {
    lassign $item pin arrival
    if {$arrival >= $floor} {
      break
    }
    set net [get_nets -of_objects $pin]
    while {[set parent [clock_net_parent $net]] ne "" && [clock_net_parent $parent] ne ""
           && [dict get $net_latest $parent] < $floor} {
      set net $parent
    }
    dict set early_nets $net 1
  }

  # One driver copy ahead of each
  global_route -start_incremental
  set count 0
  foreach net [dict keys $early_nets] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[clock_net_parent $net] eq ""} {
      continue
    }
    insert_buffer -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -buffer_cell [get_property [get_cells -of_objects $driver] ref_name] \
      -buffer_name clock_spread_${round}_$count -net_name clock_spread_net_${round}_$count
    incr count
  }
  puts "Flop clock arrivals, round $round: $count clock nets delayed"
  detailed_placement
  global_route -end_incremental
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again with the tree, on the same
# placement estimate that the repair below uses.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -scenes slow -include_internal_latency > $build_dir/reports/4_clock.latency.rpt
report_clock_skew -setup -scenes slow > $build_dir/reports/4_clock.skew.rpt
report_clock_skew -hold -scenes fast >> $build_dir/reports/4_clock.skew.rpt

# REPAIR WITH THE TREE
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage slow
report_checks -path_delay min -corner fast -group_path_count 10 \
  -fields {slew cap input_pins fanout} > $build_dir/reports/4_clock.hold.rpt
stage_save
save_layout_image $build_dir/reports/4_clock.png
