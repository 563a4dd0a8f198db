source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
stage_start 4_clock

read_kit {slow fast} $macro_cells [list $lane_lef] [dict create slow [dict get $lane_libs slow] fast [dict get $lane_libs fast]]
read_db $build_dir/4_1_tree.odb

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read with the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
kit_set_rc
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The tree stage balanced the clock on global routes, so repair reads the
# same wires.
set_route_adjustments
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/reports/4_clock.congestion.rpt
estimate_parasitics -global_routing

# REPAIR WITH THE TREE
# The top misses setup at the splitter's inputs by more than repair can
# mend, and an unbounded repair ground on for over 15 minutes, so setup
# repair stops after 3,000 iterations. Its rebuffering strung 40 buffers in
# a row on the input ready's path and lost 2 ns there, so setup repair
# sizes, swaps, clones and splits, and leaves buffering to repair_design.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -max_iterations 3000 -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# REPORTS
report_stage slow
report_checks -path_delay min -corner fast -group_path_count 10 \
  -fields {slew cap input_pins fanout} > $build_dir/reports/4_clock.hold.rpt
report_clock_skew -setup -scenes slow > $build_dir/reports/4_clock.skew.rpt
stage_save
save_layout_image $build_dir/reports/4_clock.png
