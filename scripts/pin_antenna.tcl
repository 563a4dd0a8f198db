# PIN ANTENNA FIGURES
# OpenROAD's abstract carries no antenna figures. Each pin gets the gate
# area and the diffusion area of the cells on its net, summed from the cell
# LEF, and a hardened block inside counts with the figures that its own
# views wrote. The block's own metal is left out, so the chip's checker
# takes the chip's wire alone.

# Cell pin areas from a cell LEF: master/pin -> {gate area, diffusion area}
proc read_cell_antenna {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set areas {}
  set macro ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set areas $macro/$pin {0.0 0.0}
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
      if {![string is double -strict $area]} {
        error "$path: unreadable antenna area in $macro/$pin: $line"
      }
      lassign [dict get $areas $macro/$pin] gate diff
      if {$kind eq "GATE"} {
        set gate [expr {max($gate, $area)}]
      } else {
        set diff [expr {max($diff, $area)}]
      }
      dict set areas $macro/$pin [list $gate $diff]
    }
  }
  if {[dict size $areas] == 0} {
    error "$path: no cell pins read"
  }
  return $areas
}

# A block's own figures, as written by pin_antenna_figures
proc read_block_antenna {master path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set areas {}
  foreach line $lines {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] \
          || ![string is double -strict [lindex $line 2]]} {
      error "$path: unreadable line: $line"
    }
    dict set areas $master/[lindex $line 0] [lrange $line 1 2]
  }
  return $areas
}

# Each signal pin's gate and diffusion area, from the cells on its net
proc pin_antenna_figures {areas} {
  set figures {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $areas $key]} {
          error "no antenna figures for $key on pin [$bterm getName]"
        }
        lassign [dict get $areas $key] cell_gate cell_diff
        set gate [expr {$gate + $cell_gate}]
        set diff [expr {$diff + $cell_diff}]
      }
    }
    dict set figures [$bterm getName] [list $gate $diff]
  }
  return $figures
}

proc write_pin_antenna {path figures} {
  set file [open $path w]
  dict for {pin areas} $figures {
    puts $file [list $pin {*}[lmap area $areas {format %.4f $area}]]
  }
  close $file
}

# The figures go into each signal pin of an abstract, after its USE line
proc add_pin_antenna {path figures} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set added 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)USE\s+SIGNAL\s*;} $line -> indent]} {
      if {![dict exists $figures $pin]} {
        error "$path: no antenna figures for pin $pin"
      }
      lassign [dict get $figures $pin] gate diff
      if {$diff > 0.0} {
        lappend out "${indent}ANTENNADIFFAREA [format %.4f $diff] ;"
      }
      if {$gate > 0.0} {
        lappend out "${indent}ANTENNAMODEL OXIDE1 ;" "${indent}ANTENNAGATEAREA [format %.4f $gate] ;"
      }
      set pin ""
      incr added
    }
  }
  if {$added != [dict size $figures]} {
    error "$path: antenna figures went to $added pins of [dict size $figures]"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
