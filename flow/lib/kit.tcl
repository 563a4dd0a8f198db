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

# The platform's layer and wire values, set for each loaded corner
proc kit_set_rc {} {
  global kit_platform kit_cap_scale kit_loaded_corners
  set file [open $kit_platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [lrange $line 1 end]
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
        lappend arguments $word $value
      }
      [lindex $line 0] {*}$arguments -corner $corner
    }
    incr count
  }
  if {$count < 10} {
    error "setRC.tcl gave $count parasitic settings"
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
