set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sdd_lane"}]
source flow/$level/setup.tcl
source flow/lib/stage.tcl
set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

read_kit $corner $macro_cells [level_view_lefs] [level_view_libs [list $corner]]
read_db $build_dir/$::env(SOURCE).odb
read_sdc $views_sdc_file
source $kit_platform/setRC.tcl
if {[file exists $build_dir/$::env(SOURCE).spef]} {
  read_spef $build_dir/$::env(SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top drives the inputs itself. With the SDC's driving cell the model
# would count it into every arc, the clock's too.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# The abstract keeps the level's own shapes rather than a whole-layer
# blockage: with the lanes' Metal2 to Metal5 blocked outright, the top's
# signals between the ingress strip and the spine had only the channels,
# and global routing left 15,521 overflows there (run top-12).
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
}
