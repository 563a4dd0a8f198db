source flow/sdd_lane/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set failures 0


proc result {name passed detail} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr failures
  }
}

# Each check runs on its own, and one that cannot read what it needs fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "cannot check: $message"
  }
}

if {[catch {read_db $database} message]} {
  puts "database    FAIL  cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# MACRO BAND
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# The keep-out of each macro: its box, half a gap to either side and the
# keep-out depth below its pin edge, within the core.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max([$core xMin], [$box xMin] - round($macro_gap / 2 * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($macro_keepout * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($macro_gap / 2 * $dbu))}] \
    [expr {min([$core yMax], [$box yMax])}]]
}

check macros {
  set models 0
  set ranges 0
  set problems {}
  set row_y [[lindex $macros 0] getBBox]
  set row_y [$row_y yMin]
  foreach inst $macros {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
      $model_macro {incr models} \
      $range_macro {incr ranges}
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {[$box yMin] != $row_y} {
      lappend problems "[$inst getName] is off the row"
    }
    if {[microns [expr {[$die yMax] - [$box yMax]}]] > 2 * [lindex $core_margin 1]} {
      lappend problems "[$inst getName] is [format %.2f [microns [expr {[$die yMax] - [$box yMax]}]]] um below the north edge"
    }
    if {[[$inst getMaster] getName] eq $range_macro} {
      foreach other $macros {
        if {[[$other getBBox] xMin] > [$box xMin]} {
          lappend problems "[$other getName] lies east of the range macro"
        }
      }
    }
  }
  if {$models != 4 || $ranges != 1} {
    lappend problems "$models model and $ranges range macros"
  }
  result macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "4 model and 1 range macro, R0, one row at the north edge"}]
}

# UTILIZATION
# Cell area, fill, decap and taps excepted, over the core less the macros
# and their keep-outs.
check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set free_area [expr {double([$core dx]) * [$core dy] - [union_area $keepouts]}]
  set value [expr {$cell_area / $free_area}]
  lassign $utilization_band low high
  result utilization [expr {$value >= $low && $value <= $high}] \
    [format "%.1f%% (band %.0f%% to %.0f%%, target %.0f%%)" [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $utilization}]]
}

# KEEP-OUTS
check keep-outs {
  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach rect $keepouts {
      lassign $rect x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  result keep-outs [expr {[llength $inside] == 0}] \
    [format "%d cells inside the %.0f um keep-outs%s" [llength $inside] $macro_keepout \
      [expr {[llength $inside] ? " (first [lindex $inside 0])" : ""}]]
}

# PIN SIDES
check pins {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    set name [$bterm getName]
    set side none
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin]} {
          set side west
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
        } elseif {[$box yMax] == [$die yMax]} {
          set side north
        }
      }
    }
    set planned [planned_side $pin_sides $name]
    if {$side ne $planned} {
      lappend misplaced "$name on $side, planned $planned"
    }
  }
  result pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $count off their side: [join [lrange $misplaced 0 4] {; }]" : "$count ports on their planned sides"}]
}

# SCAN
# A scan enable may reach its pins through buffers of the repair steps.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return none
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

check scan {
  set scan_flops 0
  set spare_flops 0
  set plain {}
  set loose {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_*_flop_* [$inst getName]]} {
      # Spare flops stay off the chains with their scan enable tied low
      incr spare_flops
      set tied 0
      set net [[$inst findITerm SCE] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend loose [$inst getName]
      }
    } elseif {[string match sg13g2_sdf* $master]} {
      incr scan_flops
      if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend loose [$inst getName]
      }
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain [$inst getName]
    }
  }
  result scan [expr {$scan_flops > 0 && [llength $plain] == 0 && [llength $loose] == 0}] \
    [format "%d scan flops, %d spare flops, %d plain flops, %d scan enables not from scan_en or a spare's tie cell%s" \
      $scan_flops $spare_flops [llength $plain] [llength $loose] \
      [expr {[llength $plain] ? " (first plain [lindex $plain 0])" : ""}]]
}

check clock-gates {
  set gates 0
  set loose {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr gates
      if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend loose [$inst getName]
      }
    }
  }
  result clock-gates [expr {$gates > 0 && [llength $loose] == 0}] \
    "$gates gates, [llength $loose] with the test enable not on scan_en"
}

# ROUTING LAYERS
# The router's setting and the pins. Routed wires are judged at sign-off.
check layers {
  set limit [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
  set problems {}
  if {[$block getMaxRoutingLayer] > $limit} {
    lappend problems "routing set up to level [$block getMaxRoutingLayer]"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] eq "SIGNAL" && $level > $limit} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  result layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals up to $max_signal_layer"}]
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
