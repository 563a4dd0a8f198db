source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
stage_start 2_floorplan

read_kit slow $macro_cells [list $lane_lef] [dict create slow [dict get $lane_libs slow]]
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
# The TAP's flops stay off the chains: their scan enable is tied low.
# They are found by tracing each flop's clock back to the tck port, since
# the timer's register query misses most of them while func.sdc holds
# trst_n low.
source scripts/scan_lib.tcl
set tck_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[lindex [scan::clock_of [$clock_pin getNet]] 1] eq "tck"} {
    lappend tck_flops [$inst getName]
  }
}
puts "SCAN [llength $tck_flops] flops on tck stay off the chains"
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_off [odb::dbNet_create $block scan_off]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_off_tie]
[$tie findITerm L_LO] connect $scan_off
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getName] in $tck_flops} {
    [$inst findITerm SCE] connect $scan_off
    [$inst findITerm SCD] connect $scan_off
  } else {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# SIZE FROM THE LANE
# Ingress strip, the four lanes stacked north to south and the spine, in a
# margin. Lane origins sit on the 0.48 by 0.42 track grid, so that the
# lanes' pins meet the top's tracks.
set lane_master [[ord::get_db] findMaster sdd_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set snap_down {{value grid} {expr {floor($value / $grid + 1e-9) * $grid}}}

set lane_x [apply $snap_down [expr {$die_margin + $ingress_width}] 0.48]
set lane_pitch [expr {$lane_height + [apply $snap_down $lane_channel 0.42]}]
set lane_bottom [apply $snap_down $die_margin 0.42]
set spine_x [expr {$lane_x + $lane_width}]
set die_width [apply $snap_down [expr {$spine_x + $spine_width + $die_margin}] 0.48]
set die_height [expr {2 * $lane_bottom + 3 * $lane_pitch + $lane_height}]

set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core
lassign [list [expr {[[$block getCoreArea] xMin] / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {[[$block getCoreArea] yMax] / double($dbu)}]] \
  core_x0 core_y0 core_x1 core_y1

puts [format "FLOORPLAN die %.2f x %.2f um, lane %.2f x %.2f um, channels %.2f um" \
  $die_width $die_height $lane_width $lane_height [expr {$lane_pitch - $lane_height}]]

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
apply_routing_settings

# LANES
set index 0
foreach name $lane_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sdd_lane"} {
    error "no lane instance $name"
  }
  set y [expr {$lane_bottom + (3 - $index) * $lane_pitch}]
  place_macro -macro_name $name -location [list $lane_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
# The kit needs no tap cells: the rows are only cut around the lanes.
cut_rows

# CHANNELS
# The global placer otherwise spreads spine logic into the channels between
# the lanes, a millimetre or more from its neighbours. Soft blockages keep it
# out and still let the legalizer place clock and repair buffers there.
set channel_x0 [expr {round($lane_x * $dbu)}]
set channel_x1 [expr {round($spine_x * $dbu)}]
set channel_edges [list [expr {round($core_y0 * $dbu)}]]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$lane_bottom + $index * $lane_pitch}]
  lappend channel_edges [expr {round($y * $dbu)}] [expr {round(($y + $lane_height) * $dbu)}]
}
lappend channel_edges [expr {round($core_y1 * $dbu)}]
foreach {y0 y1} $channel_edges {
  set blockage [odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $y1]
  $blockage setSoft
}


# PINS
# AHB-Lite over the spine on the north edge, test and TAP pins over the spine
# on the south edge, streams on the west edge with clk in the middle of them
# at mid-height, and records and irq on the east edge.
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

set spans [dict create \
  north [list [expr {$spine_x + 10}] [expr {$die_width - $die_margin}]] \
  south [list [expr {$spine_x + 10}] [expr {$die_width - $die_margin}]] \
  west  [list $lane_bottom [expr {$die_height - $lane_bottom}]] \
  east  [list $lane_bottom [expr {$die_height - $lane_bottom}]]]
foreach side {north south west east} {
  set names {}
  foreach name $ports {
    if {[planned_side $pin_sides $name] eq $side && $name ne "clk"} {
      lappend names $name
    }
  }
  if {$side eq "west"} {
    set names [linsert $names [expr {[llength $names] / 2}] clk]
  }
  lassign [dict get $spans $side] low high
  set grid [expr {$side in {north south} ? 0.48 : 0.42}]
  set pitch [expr {max($grid, [apply $snap_down [expr {min(4 * $grid, ($high - $low) / ([llength $names] + 1))}] $grid])}]
  set position [apply $snap_down [expr {($low + $high - $pitch * ([llength $names] - 1)) / 2}] $grid]
  foreach name $names {
    switch $side {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west  {set location [list 0 $position]}
      east  {set location [list $die_width $position]}
    }
    set size [expr {$side in {north south} ? {0.20 0.90} : {0.90 0.20}}]
    place_pin -pin_name $name -layer [dict get $pin_layers $side] -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

foreach name $ports {
  if {[[[$block findBTerm $name] getBPins] getPlacementStatus] eq "NONE"} {
    error "port $name has no planned side"
  }
}

# POWER GRID
# TopMetal2 straps run east-west over the whole die and join every lane
# TopMetal1 strap that they cross. Wide TopMetal1 straps north-south in the
# ingress strip and the spine carry the current from the taps on the north
# and south edges. Short TopMetal1 links over the channels, in line with the
# lanes' straps, feed the channel rows. The outermost TopMetal2 straps lie in
# the margins and carry the taps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_height [expr {$core_y1 - $core_y0}]
set strap_spacing 7.0
set pair_height [expr {2 * $grid_strap_width + $strap_spacing}]
set edge_offset 2.0
set strap_count [expr {round(($core_height - 2 * $edge_offset - $pair_height) / $grid_strap_pitch)}]
set strap_pitch [apply $snap_down [expr {($core_height - 2 * $edge_offset - $pair_height) / $strap_count}] 0.01]

set ingress_pitch [apply $snap_down [expr {$ingress_width / $ingress_straps}] 0.02]
set ingress_spacing [expr {$ingress_pitch / 2 - $ingress_strap_width}]
set spine_pitch [apply $snap_down [expr {$spine_width / $spine_straps}] 0.02]
set spine_spacing [expr {$spine_pitch / 2 - $spine_strap_width}]

# The lanes' TopMetal1 supply pins, read from their abstract: the links
# continue them across the channels.
proc pin_columns {master name} {
  set columns {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -unique -integer -index 0 $columns]
}
set ground_columns [pin_columns $lane_master VSS]
set power_columns [pin_columns $lane_master VDD]
lassign [lindex $ground_columns 0] first_x0 first_x1
lassign [lindex $power_columns 0] power_x0 power_x1
set link_width [expr {($first_x1 - $first_x0) / double($dbu)}]
set link_spacing [expr {($power_x0 - $first_x1) / double($dbu)}]
set link_pitch [expr {([lindex $ground_columns 1 0] - $first_x0) / double($dbu)}]
set link_offset [expr {$lane_x + ($first_x0 + $first_x1) / 2.0 / $dbu - $core_x0}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $ingress_strap_width -spacing $ingress_spacing \
  -pitch $ingress_pitch -number_of_straps $ingress_straps \
  -offset [expr {$die_margin - $core_x0 + ($ingress_spacing + $ingress_strap_width) / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $spine_strap_width -spacing $spine_spacing \
  -pitch $spine_pitch -number_of_straps $spine_straps \
  -offset [expr {$spine_x - $core_x0 + ($spine_spacing + $spine_strap_width) / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $link_width -spacing $link_spacing \
  -pitch $link_pitch -number_of_straps [llength $ground_columns] -starts_with GROUND \
  -offset $link_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $grid_strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$edge_offset + $grid_strap_width / 2}]
# Four cuts a rail at each crossing. A stack as wide as a 30 um strap
# closed Metal2 to Metal5 under it, and the router left 3,513 shorts
# there (run top-18).
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

define_pdn_grid -name lanes -macro -instances $lane_insts
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
pdngen

# TAPS
# Where the outermost TopMetal2 strap of a rail crosses one of its wide
# TopMetal1 straps, a TopMetal2 pin on that crossing is a tap. Pins that
# pdngen made for the supply nets go, so that the taps are the only sources.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set wide [expr {round(min($ingress_strap_width, $spine_strap_width) * $dbu)}]
set taps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $tm1 && [$box getDX] >= $wide} {
        lappend columns [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $tm2} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach row [list [lindex $rows 0] [lindex $rows end]] {
    foreach column [lsort -unique $columns] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm2 [lindex $column 0] [lindex $row 0] [lindex $column 1] [lindex $row 1]
      $bpin setPlacementStatus FIRM
      dict incr taps $net_name
    }
  }
}
puts "FLOORPLAN taps per rail on the two edges: $taps"

check_power_grid -net VDD
check_power_grid -net VSS

# STATIC DROP
# The planned peak draw, shared by the lanes, fed from the taps alone.
foreach name $lane_insts {
  set_pdnsim_inst_power -inst $name -power [expr {$grid_current * $supply_volts / [llength $lane_insts]}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $build_dir/reports/2_floorplan.$net.voltage.csv
}

report_design_area
stage_save
