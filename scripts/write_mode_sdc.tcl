# One mode's constraints as the final layout reads them, with the port
# budgets resolved against the built clock tree
set level $::env(LEVEL)
set mode $::env(MODE)
source flow/$level/setup.tcl
source flow/lib/stage.tcl
set output $build_dir/handoff/$mode.sdc
file mkdir [file dirname $output]

read_kit slow $macro_cells [level_view_lefs] [level_view_libs slow]
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output
