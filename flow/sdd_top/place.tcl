source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 3_place

read_kit slow $macro_cells [list $lane_lef] [dict create slow [dict get $lane_libs slow]]
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
kit_set_rc
apply_routing_settings
set_dont_use $kit_dont_use

# scan_en is left free, as in the shift mode, so that repair buffers its
# net and fixes hold on the chains' lane crossings.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -density $place_density

# INGRESS REGISTERS
# The splitter's registers that the input valid reaches belong in the
# ingress strip beside the stream ports. Left free, the placer spread them
# over 800 um of the 80 um strip and into the channels, and the valid's paths
# missed by 2.9 ns after the tree (run top-14). They are set in the strip in
# their placed order, in a window centred on the ports that they would fill
# to a third, and held there while the whole placement is done again around
# them. Refined only incrementally, the logic between them stayed in the
# spine where the first placement had put it, and paths from one held
# register to the next crossed the die twice (-3.05 ns after the tree in run top-15, -0.011 ns once placed again). A
# region would be the usual means, but the global placer diverged with one
# (GPL-0305).
#
# The rest stay free: the lanes' beat registers beside their lanes, the band
# counts that lane 3 and the scheduler move, and the tolerance and threshold
# copies, which only pass the spine's shadow registers on to the lanes'
# east-edge pins. Held in the strip with the others, those copies alone
# drew 68 nets across the die, and global routing overflowed over lanes 0
# and 1 (17,811 overflows in run top-14).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_edge [[[$block findInst [lindex $lane_insts 0]] getBBox] xMin]
set core_left [[$block getCoreArea] xMin]

set port_ys {}
foreach bterm [$block getBTerms] {
  if {[string match s_range_* [$bterm getName]] || [string match s_model_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      lappend port_ys [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    }
  }
}
set port_y [expr {([tcl::mathfunc::min {*}$port_ys] + [tcl::mathfunc::max {*}$port_ys]) / 2}]

set free_splitter_registers {u_splitter.cfg_* u_splitter.g_lane* u_splitter.band_tolerance* u_splitter.band_det_threshold*
  u_splitter.bands_unsent* u_splitter.lane3_*}
set held {}
set held_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set free 0
  foreach pattern $free_splitter_registers {
    if {[string match $pattern $name]} {
      set free 1
    }
  }
  if {[string match u_splitter.* $name] && !$free} {
    lappend held [list [lindex [$inst getLocation] 1] $inst]
    incr held_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set strip_width [expr {$strip_edge - $core_left - 10 * $dbu}]
set window [expr {max(3.0 * $held_area / $strip_width, 200.0 * $dbu)}]
set columns 4
set rows [expr {int(ceil([llength $held] / double($columns)))}]
set row_pitch [expr {$window / max($rows, 1)}]
set column_pitch [expr {$strip_width / $columns}]
set index 0
foreach entry [lsort -integer -index 0 $held] {
  set inst [lindex $entry 1]
  set x [expr {int($core_left + 5 * $dbu + ($index % $columns) * $column_pitch)}]
  set y [expr {int($port_y - $window / 2 + ($index / $columns) * $row_pitch)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "PLACE %d splitter registers held in the ingress strip, %.0f um around y = %.0f um" \
  [llength $held] [expr {$window / $dbu}] [expr {$port_y / double($dbu)}]]
global_placement -timing_driven -density $place_density
foreach entry $held {
  [lindex $entry 1] setPlacementStatus PLACED
}

# SCAN CHAINS
# Stitched in placement order, before repair, which then buffers the new nets.
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# TEST RESET TREE
source [file join [file dirname [info script]] test_trees.tcl]
plan_test_reset_tree

# SPARE CELLS
source [file join [file dirname [info script]] .. lib spares.tcl]
place_spare_groups 300 240 {u_labeler.* u_scheduler.* u_ahb_regs.* u_ahb_front.* u_tap.* u_tck_crossing.* u_bist.* bist_*}

# REPAIR
# The tie cells from synthesis each feed many pins.
split_tie_nets
repair_design
repair_timing -setup -verbose
estimate_parasitics -placement

# Repair can string dozens of rebuffer cells on one side path and then fail
# on it: a trial placement carried 20 on the input ready's path. They go
# again, and the clock stage repairs with the tree.
set rebuffers [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  puts "PLACE removed [llength $rebuffers] rebuffer cells"
}
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage slow
stage_save
save_layout_image $build_dir/reports/3_place.png
