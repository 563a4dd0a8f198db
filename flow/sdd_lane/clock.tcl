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

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster holds at
# most 8 sinks. The root's buffers stand about 100 um apart.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again with the tree.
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
