# Global route, detailed route and the final database, shared by both levels

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTING RESOURCES
# Metal2 is the cells' pin layer and the detailed router's slowest, so the
# global router keeps most of it free.
proc set_route_adjustments {} {
  global min_signal_layer max_signal_layer route_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc load_stage {source_stage} {
  global build_dir sdc_file macro_cells kit_platform kit_dont_use
  read_kit {slow fast} $macro_cells [level_view_lefs] [level_view_libs {slow fast}]
  read_db $build_dir/$source_stage.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  kit_set_rc
  set_dont_use $kit_dont_use
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

proc incremental_placement {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build_dir/reports/5_groute.congestion_repair.rpt
}

# GLOBAL ROUTE STAGE
proc global_route_stage {} {
  global build_dir hold_margin
  stage_start 5_groute
  load_stage 4_clock
  set_route_adjustments

  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/5_groute.congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Repair with the routed wires, each round put back on the routes. A level
  # may aim past the limits (setup.tcl says why).
  set design_margins {}
  set setup_margins {}
  if {[info exists ::repair_slew_margin]} {
    set design_margins [list -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin]
  }
  if {[info exists ::groute_setup_margin]} {
    set setup_margins [list -setup_margin $::groute_setup_margin]
  }
  repair_design {*}$design_margins
  incremental_placement
  estimate_parasitics -global_routing
  repair_timing -setup {*}$setup_margins -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  incremental_placement
  estimate_parasitics -global_routing

  # Antennas
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $build_dir/reports/5_groute.antennas.rpt
  estimate_parasitics -global_routing

  report_stage slow
  report_checks -path_delay min -corner fast -group_path_count 10 \
    -fields {slew cap input_pins fanout} > $build_dir/reports/5_groute.hold.rpt
  write_guides $build_dir/5_groute.guide
  stage_save
  save_layout_image $build_dir/reports/5_groute.png
}

# DETAILED ROUTE STAGE
# Fill goes in before the router: placed after it, the fill broke Metal1
# rules beside routed pins. An antenna round takes the fill out again so
# that the diodes find room.
proc detail_route_stage {} {
  global build_dir filler_cells
  stage_start 5_route
  load_stage 5_groute
  set_route_adjustments
  read_guides $build_dir/5_groute.guide

  filler_placement $filler_cells
  check_placement -verbose
  global_connect

  set arguments [list -output_drc $build_dir/reports/5_route.drc.rpt \
    -output_maze $build_dir/logs/5_route.maze.log -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$arguments

  # Antenna rounds
  set round 0
  while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$arguments
    incr round
  }
  check_antennas -report_file $build_dir/reports/5_route.antennas.rpt

  set drc_count [detailed_route_num_drvs]
  puts "DETAILED ROUTE: $drc_count violations after the last iteration, $round antenna rounds"
  stage_save
  save_layout_image $build_dir/reports/5_route.png

  # The routed wires are read as sign-off extracts them. Estimated from
  # placement, long nets on the upper layers read at the signal layers'
  # mean resistance, and the top's routed database read -1.056 ns where
  # its extraction reads +0.123 ns (run top-37).
  extract_corner_parasitics $build_dir/5_route
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_stage slow

  # Saved first, so that a failed route can be read
  if {![design_is_routed]} {
    error "$::design: nets left unrouted"
  }
  if {$drc_count > 0} {
    error "$::design: $drc_count routing violations left"
  }
}

# EXTRACTION
# One nominal extraction, as sign-off makes it, and a scaled copy for each
# loaded corner: PREFIX.spef is the typical one, PREFIX_CORNER.spef the rest.
proc extract_corner_parasitics {prefix} {
  global kit_platform
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $prefix.spef
  foreach corner {slow typ fast} {
    kit_scaled_spef $prefix.spef $corner ${prefix}_$corner.spef
  }
  foreach corner $::kit_loaded_corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# FINAL DATABASE
# The routed database, its netlist, extracted parasitics and the layout.
proc final_stage {source_stage} {
  global build_dir design kit_platform
  stage_start final
  load_stage $source_stage
  global_connect
  check_placement -verbose

  # The database and DEF go out before extraction, which drops the
  # router's patches.
  write_verilog -remove_cells [concat $::filler_cells sg13g2_decap_4 sg13g2_decap_8] $build_dir/final.v
  write_def $build_dir/final.def
  write_db $build_dir/final.odb

  extract_corner_parasitics $build_dir/final
  report_stage slow
  report_checks -path_delay min -corner fast -group_path_count 10 \
    -fields {slew cap input_pins fanout} > $build_dir/reports/final.hold.rpt
  save_layout_image $build_dir/reports/final.png
  puts "STAGE final [expr {[clock seconds] - $::stage_clock}] s"
}
