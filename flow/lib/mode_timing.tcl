# Worst setup and hold of one stage's database in one mode, on the wires
# that the stage extracted (PREFIX_slow.spef and PREFIX_fast.spef). make
# runs one session for each mode.
set level $::env(LEVEL)
set mode $::env(MODE)
set stage $::env(STAGE)
source flow/$level/setup.tcl
source flow/lib/stage.tcl

read_kit {slow fast} $macro_cells [level_view_lefs] [level_view_libs {slow fast}]
read_db $build_dir/$stage.odb
set prefix [expr {[info exists ::env(SPEF_PREFIX)] ? $::env(SPEF_PREFIX) : "$build_dir/$stage"}]
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# Slack at the corner that binds each check
set setup [sta::worst_slack_scene [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]/$stage.$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_checks -corner slow -path_delay max -fields {slew cap input_pins fanout} >> $report
report_checks -corner fast -path_delay min -fields {slew cap input_pins fanout} >> $report
puts [format "MODE %s %s setup %.3f ns (slow) hold %.3f ns (fast)" $stage $mode [expr {1e9 * $setup}] [expr {1e9 * $hold}]]

# The top's clock against the tree stage's estimate
if {$level eq "sdd_top" && $mode eq "func"} {
  source flow/sdd_top/clock_measure.tcl
  set latency [lane_latency [dict get $lane_libs slow]]
  puts "MODE $stage clock, lane pins: [dict map {name value} [lane_pin_arrivals] {format %.3f $value}]"
  puts "MODE $stage clock, branches: [dict map {branch value} [branch_means $latency] {format %.3f $value}]"
}
