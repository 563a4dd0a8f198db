source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 2_floorplan

read_kit slow $macro_cells
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
kit_set_rc
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NETLIST
# ABC's buffers go here, repair buffers again where the placed wires need it.
remove_buffers

# SCAN FLOPS
# scan_replace crashes once the power grid exists, so it runs ahead of it.
# Each scan flop's enable joins scan_en here. The scan inputs stay open
# until the chains are stitched.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# MACROS BY QUERY
# West to east: the model macros in instance order, then the range macro.
set model_insts {}
set range_insts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] \
    $model_macro {lappend model_insts $inst} \
    $range_macro {lappend range_insts $inst}
}
if {[llength $model_insts] != 4 || [llength $range_insts] != 1} {
  error "expected 4 $model_macro and 1 $range_macro, found [llength $model_insts] and [llength $range_insts]"
}
set macro_row [concat $model_insts $range_insts]

# SIZE
set site_width 0.48
set row_height 3.78
set track_y 0.42
set snap_up {{value grid} {expr {ceil($value / $grid - 1e-9) * $grid}}}

set macro_height 0.0
set macro_row_width [expr {2 * $macro_side_margin + ([llength $macro_row] - 1) * $macro_gap}]
foreach inst $macro_row {
  set master [$inst getMaster]
  set macro_row_width [expr {$macro_row_width + double([$master getWidth]) / $dbu}]
  set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
}

# The logic rows run the whole core width below the macros' keep-out.
lassign $core_margin margin_x margin_y
set die_width [apply $snap_up $macro_row_width $site_width]
set core_width [expr {$die_width - 2 * $margin_x}]
set row_length [expr {floor($core_width / $site_width + 1e-9) * $site_width}]
set cell_area [std_cell_area]
set logic_rows [expr {int(ceil($cell_area * $repair_growth / $utilization / ($row_length * $row_height)))}]
set logic_height [expr {$logic_rows * $row_height}]
set core_height [apply $snap_up [expr {$logic_height + $macro_keepout + $macro_height}] $row_height]
set die_height [apply $snap_up [expr {$core_height + 2 * $margin_y}] $track_y]
while {$die_height > $max_die_height} {
  incr logic_rows -1
  set logic_height [expr {$logic_rows * $row_height}]
  set core_height [apply $snap_up [expr {$logic_height + $macro_keepout + $macro_height}] $row_height]
  set die_height [apply $snap_up [expr {$core_height + 2 * $margin_y}] $track_y]
  puts "FLOORPLAN one logic row less, to keep the die within $max_die_height um"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $row_length}] [expr {$margin_y + $core_height}]]

puts [format "FLOORPLAN die %.2f x %.2f um, %d logic rows of %.2f um for %.0f um2 of cells" \
  $die_width $die_height $logic_rows $row_length $cell_area]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_routing_settings

# MACRO PLACEMENT
# One row along the north edge, R0, so that the pins on their south edge face the logic.
set macro_y [expr {$margin_y + $logic_height + $macro_keepout}]
set macro_x $macro_side_margin
foreach inst $macro_row {
  set x [expr {round($macro_x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set macro_x [expr {$macro_x + double([[$inst getMaster] getWidth]) / $dbu + $macro_gap}]
}

# KEEP-OUT
# A hard blockage under each macro, half a gap wider on either side, so the
# whole macro band is kept free of cells. The kit needs no tap cells, so the
# rows are only cut, as in the platform's tapcell step, with the keep-outs
# as halos.
set half_gap [expr {$macro_gap / 2}]
foreach inst $macro_row {
  set box [$inst getBBox]
  set x0 [expr {round([$box xMin] - $half_gap * $dbu)}]
  set x1 [expr {round([$box xMax] + $half_gap * $dbu)}]
  set y0 [expr {round([$box yMin] - $macro_keepout * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMin]
}
cut_rows -halo_width_x $half_gap -halo_width_y $macro_keepout

set remaining_rows [llength [$block getRows]]
if {$remaining_rows != $logic_rows} {
  error "expected $logic_rows rows below the keep-out, found $remaining_rows"
}

# PINS
# Each side's ports go in data-flow order from the top of the logic rows
# downward, spread up to four tracks apart. clk sits at the middle of the
# south edge, with rst_n beside it.
proc bus_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -command bus_order $ports]

set pin_top [expr {$margin_y + $logic_height - 10.0}]
set pin_bottom [expr {$margin_y + 10.0}]
foreach {side groups} $pin_order {
  set ordered {}
  foreach pattern $groups {
    foreach name $ports {
      if {[planned_side $pin_sides $name] eq $side && [string match $pattern $name]
          && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  set tracks [expr {int(floor(($pin_top - $pin_bottom) / [llength $ordered] / $track_y))}]
  set pitch [expr {min(4, $tracks) * $track_y}]
  if {$pitch <= 0} {
    error "[llength $ordered] pins do not fit the $side edge"
  }
  set x [expr {$side eq "west" ? 0.45 : $die_width - 0.45}]
  set y [expr {floor($pin_top / $track_y) * $track_y}]
  foreach name $ordered {
    place_pin -pin_name $name -layer [dict get $pin_layers $side] -location [list $x $y] \
      -pin_size {0.90 0.20}
    set y [expr {$y - $pitch}]
  }
}

set clock_x [expr {round($die_width / 2 / $site_width) * $site_width}]
place_pin -pin_name clk -layer [dict get $pin_layers south] -location [list $clock_x 0.45] \
  -pin_size {0.20 0.90}
place_pin -pin_name rst_n -layer [dict get $pin_layers south] -location [list [expr {$clock_x - 4.80}] 0.45] \
  -pin_size {0.20 0.90}

foreach name $ports {
  if {[[[$block findBTerm $name] getBPins] getPlacementStatus] eq "NONE"} {
    error "port $name has no planned side"
  }
}

# POWER GRID
# Metal1 rails and TopMetal1 straps north-south, which are the lane's supply
# pins. Metal5 straps east-west run between the rails over the logic, where
# they leave room for each rail's via stack to TopMetal1, and densely over
# the macros, where they cross the macros' Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width $pin_strap_width -spacing $pin_strap_width \
  -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid lane -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$row_height / 2}]
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

define_pdn_grid -name macros -macro -cells $macro_cells -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

puts [format "FLOORPLAN utilization %.1f%% of the rows, %.1f%% after the planned repair growth" \
  [expr {100 * $cell_area / [row_area]}] [expr {100 * $cell_area * $repair_growth / [row_area]}]]
report_design_area
stage_save
