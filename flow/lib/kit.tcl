# KIT FILES
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

# The kit's own SRAM views come first. The platform's Liberty copies give
# the read data's capacitance limit in farads where the unit is pF.
proc kit_macro_file {cell kind corner} {
  global kit_platform kit_sram
  if {$kind eq "lef"} {
    set pattern $cell.lef
  } else {
    set pattern ${cell}_${corner}_*.lib
  }
  foreach folder [list $kit_sram/$kind $kit_platform/$kind] {
    set found [glob -nocomplain $folder/$pattern]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  error "no $kind view of $cell for corner $corner"
}

# MACRO ANTENNA MODELS
# OpenROAD's antenna checker divides the routed metal on a macro input by
# the pin's largest ANTENNAGATEAREA, whatever its layer, and leaves out the
# macro's own metal behind the pin (ANTENNAPARTIALMETALAREA and
# ANTENNAPARTIALCUTAREA), which the layout rules count: the strict antenna
# check on run lane-18's GDS found an SRAM address pin at a cumulative
# ratio of 247.9 (Metal2 69.7, Metal3 173.3) that the flow's checker had
# passed, 60.5 of it the macro's own Metal2 and Metal3. The flow therefore
# reads a run-time copy of each macro LEF in which every input pin carries
# one gate area: the smallest, over the layers that its LEF gives a gate
# area for, of G - P/R, where G is the gate area joined up to that layer,
# P the macro's own metal on that layer and below, and R the smallest
# cumulative ratio of the routing layers (200, SG13G2 Layout Rules,
# section 7.1, Ant.b); w/(G - P/R) <= R exactly when (w + P)/G <= R. The
# cut areas are taken likewise against each via layer's partial ratio
# (Ant.d, 20). Only the flow reads the copy; the GDS and sign-off use the
# kit's views.
proc kit_antenna_lef {path} {
  set tech [[ord::get_db] getTech]
  set metal_limit 0.0
  set cut_limits {}
  foreach layer [$tech getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if {[$layer getType] eq "ROUTING" && [$rule getCAR] > 0} {
      if {$metal_limit == 0.0 || [$rule getCAR] < $metal_limit} {
        set metal_limit [$rule getCAR]
      }
    } elseif {[$layer getType] eq "CUT" && [$rule getPAR] > 0} {
      dict set cut_limits [$layer getName] [$rule getPAR]
    }
  }
  if {$metal_limit == 0.0} {
    error "the technology has no cumulative antenna ratio for its routing layers"
  }
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  # First pass: each pin's own metal and cut areas and its gate areas, by
  # layer number
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set pins $pin {metal {} cut 0.0 gate {}}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNA(PARTIALMETALAREA|PARTIALCUTAREA|GATEAREA)\s+(\S+)\s+LAYER\s+(\S+)} $line -> kind area layer_name]} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "$path: pin $pin names an unknown layer $layer_name"
      }
      set level [$layer getNumber]
      switch $kind {
        PARTIALMETALAREA {dict set pins $pin metal $level $area}
        GATEAREA {dict set pins $pin gate $level $area}
        PARTIALCUTAREA {
          if {![dict exists $cut_limits $layer_name]} {
            error "$path: pin $pin has cut area on $layer_name, which has no antenna ratio"
          }
          set share [expr {$area / [dict get $cut_limits $layer_name]}]
          dict set pins $pin cut [expr {max([dict get $pins $pin cut], $share)}]
        }
      }
    }
  }
  # Each pin's one gate area
  set effective {}
  dict for {pin info} $pins {
    set gates [dict get $info gate]
    if {[dict size $gates] == 0} {
      continue
    }
    set smallest ""
    dict for {level area} $gates {
      set metal 0.0
      dict for {metal_level metal_area} [dict get $info metal] {
        if {$metal_level <= $level} {
          set metal [expr {$metal + $metal_area}]
        }
      }
      set reduced [expr {$area - max($metal / $metal_limit, [dict get $info cut])}]
      if {$smallest eq "" || $reduced < $smallest} {
        set smallest $reduced
      }
    }
    if {$smallest <= 0.0} {
      error "$path: pin $pin has more own metal than its gate area allows"
    }
    dict set effective $pin $smallest
  }
  # Second pass: the copy, with each pin's gate area lines replaced by one
  set out_lines {}
  set pin ""
  set changed 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set written 0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^(\s*)ANTENNAGATEAREA\s} $line -> indent]} {
      if {$written} {
        continue
      }
      set line "${indent}ANTENNAGATEAREA [format %.6f [dict get $effective $pin]] ;"
      set written 1
      incr changed
    }
    lappend out_lines $line
  }
  # The database names the library after the file, so the copy keeps a
  # fixed name, in a folder of its own for concurrent sessions.
  close [file tempfile folder kit_lef]
  file delete $folder
  file mkdir $folder
  set copy [file join $folder antenna_[file rootname [file tail $path]].lef]
  set out [open $copy w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  puts "Macro antenna model: $changed pins given one reduced gate area in a copy of [file tail $path]"
  return $copy
}

# PARASITIC CORNERS
# Sign-off extracts once and scales the capacitance of each corner's SPEF
# (its C_UNIT line), resistance unchanged. The flow's estimates and its own
# extraction take the same factors, so that repair sees sign-off's wires.
set kit_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set kit_loaded_corners {}

# The flow's wire values, set for each loaded corner.
# Layer values (estimates on global routes): each routing layer's resistance
# is the extraction rules' own (RESOVER at the layer's least width) and each
# cut layer's the technology LEF's resistance a cut, which is what the
# extraction gives the routed wires. The platform's correlation values
# (setRC.tcl) gave Metal2 2.54 and Metal3 1.54 ohm/um and 2 ohm a cut; a
# least-squares fit of trial top-38's extracted nets (15,712 routed nets,
# scripts/fit_layer_rc.py) gave 0.44 ohm/um on Metal2 to Metal5 and 19 to
# 21 ohm a cut, so the top's tree, balanced on global routes with the
# platform's values, came 0.27 to 0.70 ns early once routed. Each routing
# layer's capacitance is the same fit's (the platform gave Metal2 15% and
# Metal3 8% more, and TopMetal1 nothing), scaled for each corner as sign-off
# scales it.
# Wire values (estimates before global routing, no layers known) keep the
# platform's correlation values, which fold the vias of short nets into
# their resistance: 2.07 ohm/um for signals and 2.49 for clocks, against
# 1.85 and 2.08 ohm/um of total extracted resistance over total length in
# top-38 and 2.34 and 2.74 in lane-23.
proc kit_rule_resistance {} {
  global kit_platform
  set file [open $kit_platform/rcx_patterns.rules]
  set lines [split [read $file] "\n"]
  close $file
  set values {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[regexp {^Metal (\d+) RESOVER 0\s*$} [lindex $lines $i] -> index]} {
      if {![regexp {^DIST count \d+ width ([\d.]+)} [lindex $lines [expr {$i + 1}]] -> width]
          || [scan [lindex $lines [expr {$i + 2}]] "%f %f %f %f" a b c value] != 4
          || $value <= 0} {
        error "extraction rules: no resistance after line [expr {$i + 1}]"
      }
      dict set values $index $value
    }
  }
  # The rules count the routing layers from Metal1 up.
  set names {1 Metal1 2 Metal2 3 Metal3 4 Metal4 5 Metal5 6 TopMetal1 7 TopMetal2}
  set result {}
  dict for {index name} $names {
    if {![dict exists $values $index]} {
      error "extraction rules: no resistance for layer $index ($name)"
    }
    dict set result $name [dict get $values $index]
  }
  return $result
}

proc kit_cut_resistance {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "technology has no cut layer $name"
  }
  set value [$layer getResistance]
  if {$value <= 0} {
    error "technology LEF gives cut layer $name no resistance"
  }
  # LEF ohm a cut; the flow's units are kohm.
  return [expr {$value / 1000.0}]
}

# Layer capacitance in pF/um at nominal RC: a least-squares fit of the
# extracted wire capacitance of trial top-38's 15,712 routed nets over
# 20 um (scripts/fit_layer_rc.py, written by hand from its output).
set kit_layer_cap {
  Metal2 1.47e-04
  Metal3 1.69e-04
  Metal4 1.71e-04
  Metal5 1.17e-04
  TopMetal1 1.41e-04
}

proc kit_set_rc {} {
  global kit_platform kit_cap_scale kit_loaded_corners
  set rule_r [kit_rule_resistance]
  set file [open $kit_platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  set replaced 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [lrange $line 1 end]
    set layer ""
    set via ""
    if {[set at [lsearch -exact $words -layer]] >= 0} {
      set layer [lindex $words [expr {$at + 1}]]
    }
    if {[set at [lsearch -exact $words -via]] >= 0} {
      set via [lindex $words [expr {$at + 1}]]
    }
    set resistance ""
    if {$layer ne ""} {
      if {![dict exists $rule_r $layer]} {
        error "setRC.tcl names layer $layer, which the extraction rules do not"
      }
      set resistance [dict get $rule_r $layer]
    } elseif {$via ne ""} {
      set resistance [kit_cut_resistance $via]
    }
    foreach corner $kit_loaded_corners {
      set arguments {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-signal -clock -data}} {
          lappend arguments $word
          continue
        }
        set value [lindex $words [incr i]]
        if {$word eq "-capacitance"} {
          set value [expr {$value * [dict get $kit_cap_scale $corner]}]
        }
        if {$word eq "-resistance" && $resistance ne ""} {
          set value $resistance
        }
        lappend arguments $word $value
      }
      [lindex $line 0] {*}$arguments -corner $corner
    }
    if {$resistance ne ""} {
      incr replaced
    }
    incr count
  }
  # The platform gives TopMetal1, the top's highest signal layer, no
  # values, so that its wires counted neither resistance nor capacitance.
  # Every routing layer's capacitance is the fit's (kit_layer_cap).
  dict for {layer capacitance} $::kit_layer_cap {
    foreach corner $kit_loaded_corners {
      set_layer_rc -layer $layer -resistance [dict get $rule_r $layer] \
        -capacitance [expr {$capacitance * [dict get $kit_cap_scale $corner]}] -corner $corner
    }
  }
  if {$count < 10 || $replaced < 11} {
    error "setRC.tcl gave $count parasitic settings, $replaced layers given extracted resistance"
  }
}

# A corner's copy of a nominal SPEF, scaled as sign-off scales it
proc kit_scaled_spef {nominal corner path} {
  global kit_cap_scale
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT [dict get $kit_cap_scale $corner] PF\n" text]} {
    error "$nominal has no C_UNIT line of 1 PF"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc kit_cell_lib {corner} {
  global kit_platform kit_corners
  return $kit_platform/lib/sg13g2_stdcell_[dict get $kit_corners $corner].lib
}

# Cells that neither synthesis nor repair may pick. Flops stay in the
# sg13g2_dfrbp_1 family so that each has the scan twin sg13g2_sdfrbp_1.
set kit_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
  sg13g2_IOPad*
}

# Scan flops come only from scan insertion, delay cells only from hold repair
set kit_dont_map {sg13g2_sdf* sg13g2_dlygate*}

# Pin side from an ordered list of side and pattern pairs, first match wins
proc planned_side {sides name} {
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

# Area covered by a set of rectangles {x0 y0 x1 y1}, overlaps counted once
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
