source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 3_place

read_kit slow $macro_cells [list $lane_lef] [dict create slow [dict get $lane_libs slow]]
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source $kit_platform/setRC.tcl
apply_routing_settings
set_dont_use $kit_dont_use

# scan_en is left free, as in the shift mode, so that repair buffers its
# net and fixes hold on the chains' lane crossings.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -density $place_density

# INGRESS REGISTERS
# The splitter's registers belong in the ingress strip beside the input
# ports. Left free, the ones that count lane 3's bands went to the spine with
# the record queue's flag, and the input ready's logic crossed the die twice.
# Any that the placer put east of the strip are moved into it and held there
# while the placement is refined around them. The configuration copies for
# the lanes' east-edge pins stay free. A region would be the usual means, but
# the global placer diverged with one (GPL-0305).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_edge [[[$block findInst [lindex $lane_insts 0]] getBBox] xMin]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_splitter.* $name] && ![string match u_splitter.cfg_* $name]} {
    lassign [$inst getLocation] x y
    if {$x > $strip_edge - 20 * $dbu} {
      $inst setLocation [expr {$strip_edge - 40 * $dbu}] $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "PLACE [llength $held] splitter registers moved into the ingress strip"
if {[llength $held]} {
  global_placement -incremental -timing_driven -density $place_density
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# Stitched in placement order, before repair, which then buffers the new nets.
source scripts/scan_stitch.tcl
estimate_parasitics -placement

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
