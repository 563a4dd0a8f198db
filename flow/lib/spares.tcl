# SPARE CELLS
# Kind, master and count of one group. The tie cell comes last and drives
# every input of the group.
set spare_mix {
  inv  sg13g2_inv_2     2
  nand sg13g2_nand2_1   2
  nor  sg13g2_nor2_1    2
  aoi  sg13g2_a21oi_1   1
  oai  sg13g2_o21ai_1   1
  mux  sg13g2_mux2_1    1
  buf  sg13g2_buf_4     1
  flop sg13g2_sdfrbp_1  1
  tie  sg13g2_tielo     1
}

# Cells that a fix would rewire: neither buffers, inverters and delay
# cells, which repair and the clock tree add anywhere, nor tie and
# physical cells, nor the spares themselves
proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate|tie|fill|decap|antenna)} [$master getName]]} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}

# Logic cells as {x y control}, centres in database units
proc spare_logic_points {control_patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    set control 0
    foreach pattern $control_patterns {
      if {[string match $pattern [$inst getName]]} {
        set control 1
        break
      }
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $control]
  }
  return $points
}

# Widest empty stretch between neighbouring cells along one axis, as
# {gap cut}
proc spare_widest_gap {points axis} {
  set values [lsort -integer [lmap point $points {lindex $point $axis}]]
  set widest 0
  set cut 0
  for {set i 1} {$i < [llength $values]} {incr i} {
    set gap [expr {[lindex $values $i] - [lindex $values $i-1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut [expr {[lindex $values $i-1] + $gap / 2}]
    }
  }
  return [list $widest $cut]
}

# Splits the cells until each part fits in a square of the pitch, first
# across empty stretches wider than the pitch and then into equal strips.
# A part that holds control logic is split on to the control pitch.
# Returns the parts as {x0 y0 x1 y1 pitch}.
proc spare_partition {points pitch control_pitch control_minimum} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
             [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $box x0 y0 x1 y1
  set sizes [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

  if {[tcl::mathfunc::max {*}$sizes] <= $pitch} {
    set controls [llength [lsearch -all -index 2 $points 1]]
    if {$controls < $control_minimum || $pitch <= $control_pitch} {
      return [list [list {*}$box $pitch]]
    }
    set pitch $control_pitch
    if {[tcl::mathfunc::max {*}$sizes] <= $pitch} {
      return [list [list {*}$box $pitch]]
    }
  }

  set axis [expr {[lindex $sizes 1] > [lindex $sizes 0]}]
  lassign [spare_widest_gap $points 0] x_gap x_cut
  lassign [spare_widest_gap $points 1] y_gap y_cut
  if {max($x_gap, $y_gap) > $pitch} {
    set axis [expr {$y_gap > $x_gap}]
    set cuts [list [expr {$axis ? $y_cut : $x_cut}]]
  } else {
    set low [lindex $box $axis]
    set size [lindex $sizes $axis]
    set strips [expr {int(ceil(double($size) / $pitch))}]
    set cuts {}
    for {set i 1} {$i < $strips} {incr i} {
      lappend cuts [expr {$low + $i * $size / $strips}]
    }
  }

  set parts [lrepeat [expr {[llength $cuts] + 1}] {}]
  foreach point $points {
    set value [lindex $point $axis]
    set part 0
    while {$part < [llength $cuts] && $value > [lindex $cuts $part]} {
      incr part
    }
    lset parts $part [linsert [lindex $parts $part] end $point]
  }
  set boxes {}
  foreach part $parts {
    if {[llength $part]} {
      lappend boxes {*}[spare_partition $part $pitch $control_pitch $control_minimum]
    }
  }
  return $boxes
}

# One group: its tie cell and net, every input on the net, the cells in
# rows of about 20 um around the centre for the detailed placer to legalise
proc spare_group {index x y} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells $kind [odb::dbInst_create $block $master spare_${index}_${kind}_$n]
    }
  }
  set tie [lindex $cells end]
  set net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L_LO] connect $net
  foreach {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }

  set row_width [expr {20 * $dbu}]
  set rows [expr {int(ceil(170.0 * $dbu * $dbu / $row_height / $row_width))}]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set row_y [expr {$y - $rows * $row_height / 2}]
  foreach {kind inst} $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width && $cursor > $left} {
      set cursor $left
      incr row_y $row_height
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
}

# Groups over the logic after global placement, each centred on the logic
# cell nearest the middle of its part
proc place_spare_groups {pitch control_pitch control_patterns} {
  global build_dir stage_name
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [spare_logic_points $control_patterns]
  if {![llength $points]} {
    error "spares: no logic cells placed"
  }
  set boxes [spare_partition $points [expr {round($pitch * $dbu)}] [expr {round($control_pitch * $dbu)}] 8]

  set index 0
  set farthest_snap 0
  set control_groups 0
  set channel [open $build_dir/reports/$stage_name.spares.txt w]
  puts $channel [format "%-6s %9s %9s  %s" group "x um" "y um" "part x0 y0 x1 y1 um, pitch um"]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 part_pitch
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set best ""
    foreach point $points {
      lassign $point x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set centre [list $x $y]
      }
    }
    set farthest_snap [expr {max($farthest_snap, $best)}]
    spare_group $index {*}$centre
    puts $channel [format "%-6d %9.2f %9.2f  %.0f %.0f %.0f %.0f, %.0f" $index {*}[lmap value [concat $centre $box] {
      expr {$value / double($dbu)}}]]
    if {$part_pitch < round($pitch * $dbu)} {
      incr control_groups
    }
    incr index
  }
  close $channel

  # Supplies first, since global_connect passes over dont-touch cells. The
  # flop stays free for the clock tree builder, which stops on a dont-touch
  # sink (ODB-0370).
  global_connect
  set block [ord::get_db_block]
  for {set group 0} {$group < $index} {incr group} {
    [$block findNet spare_${group}_low] setDoNotTouch 1
    foreach name [spare_cells_of_group $group] {
      if {![string match *_flop_* $name]} {
        [$block findInst $name] setDoNotTouch 1
      }
    }
  }
  puts [format "SPARES %d groups of %d cells over %d logic cells, pitch %.0f um, %d groups at the control pitch of %.0f um, centres up to %.1f um from their part's middle" \
    $index [llength [spare_cells_of_group]] [llength $points] $pitch $control_groups $control_pitch \
    [expr {$farthest_snap / double($dbu)}]]
}

# The group's instance names in the order of the mix, for one index
proc spare_cells_of_group {{index 0}} {
  set names {}
  foreach {kind master count} $::spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend names spare_${index}_${kind}_$n
    }
  }
  return $names
}
