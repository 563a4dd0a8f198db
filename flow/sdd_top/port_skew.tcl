# PORT REGISTERS
# Shared by the tree stage, on estimated wires, and the ECO stage, on the
# extracted ones.
#
# Sign-off holds every register on a port path of clk within 0.5 ns of
# the mean clock arrival of all registers of clk (the limit with macros).
# This stage, on estimated wires, compares the port registers with their
# own mean only; the ECO stage (flow/sdd_top/eco.tcl) trims them again
# against the mean of all registers on the extracted wires. The branches
# above agree by their means, but the gated branches spread inside: 74 of
# 427 port registers were over in run top-19, worst the splitter's model
# beat register mdl_data[20] at 5.313 ns against a mean of 4.644 ns. The
# late ones sit behind a gate and a deeper tree and cannot come earlier, so
# the early ones get a buffer or a delay cell between their leaf net and
# their clock pins, until all lie within the goal of the latest. The tree
# stage's estimate put all 395 within 0.34 ns of their mean (trial
# top-21a), so the routed wires make the spread, and the ECO stage trims
# again on them.
set port_skew_goal 0.4
set port_patterns {s_range_* s_model_* m_rec_* h* irq}

# The flops that a port of these interfaces reaches through logic alone,
# and those whose outputs reach such a port; a walk over the netlist, since
# this timer has no fanout query
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  } elseif {[string match sg13g2_*df* $name]} {
    return flop
  } elseif {[string match sg13g2_*lgcp* $name] || [string match sg13g2_dl* $name]} {
    return stop
  }
  return logic
}

proc port_path_registers {} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach pattern $::port_patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      switch [$bterm getIoType] {
        INPUT {lappend forward [$bterm getNet]}
        OUTPUT {lappend backward [$bterm getNet]}
      }
    }
  }
  if {![llength $forward] || ![llength $backward]} {
    error "no port of clk's interfaces found"
  }
  set names [dict create]
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      switch [cell_kind $inst] {
        flop {
          if {[[$term getMTerm] getName] ni {CLK RESET_B SET_B}} {
            dict set names [$inst getName] 1
          }
        }
        logic {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend forward [$out getNet]
            }
          }
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      switch [cell_kind $inst] {
        flop {
          dict set names [$inst getName] 1
        }
        logic {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
              lappend backward [$in getNet]
            }
          }
        }
      }
    }
  }
  # Their clock pins, as the timer names them
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL" && [dict exists $names [[$term getInst] getName]]} {
      dict set found [get_full_name $pin] $term
    }
  }
  if {![dict size $names] || [dict size $found] != [dict size $names]} {
    error "port registers: [dict size $names] found, [dict size $found] clock pins"
  }
  return $found
}

proc port_clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at $pin_name"
  }
  return [expr {1e9 * [tcl::mathfunc::max {*}$found]}]
}

proc port_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TAG prefixes the log lines; REFRESH runs after each round's edits
proc trim_port_registers {tag refresh} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set goal $::port_skew_goal
  set registers [port_path_registers]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack -max
    set arrivals [dict create]
    dict for {pin term} $registers {
      dict set arrivals $pin [port_clock_arrival $pin]
    }
    set values [dict values $arrivals]
    set average [port_mean $values]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "%s port registers, round %d: %d, mean %.3f, earliest %.3f, latest %.3f" \
      $tag $round [llength $values] $average $earliest $latest]
    if {$latest - $average <= $goal && $average - $earliest <= $goal} {
      break
    }
    # Raise every register below this floor, one cell for each leaf net
    set floor [expr {$latest - 1.6 * $goal}]
    set leaves [dict create]
    dict for {pin arrival} $arrivals {
      if {$arrival < $floor} {
        set term [dict get $registers $pin]
        dict lappend leaves [[$term getNet] getName] [list $pin $term [expr {$floor - $arrival}]]
      }
    }
    if {![dict size $leaves]} {
      break
    }
    dict for {net loads} $leaves {
      set gap [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]
      set cell [expr {$gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [[lindex $load 1] getAvgXY] ok x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
      set name [string tolower $tag]_port_delay_$::port_delay_count
      insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {lindex $load 0}] \
        -location [list [port_mean $xs] [port_mean $ys]] -buffer_name $name -net_name ${name}_net
      incr ::port_delay_count
      incr added
    }
    uplevel #0 $refresh
    # insert_buffer moved the loads to new nets
    set registers [port_path_registers]
  }
  puts "$tag port registers trimmed with $added cells"
}
set port_delay_count 0
