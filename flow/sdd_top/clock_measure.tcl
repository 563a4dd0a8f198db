# CLOCK ARRIVALS
# Shared by the tree stage, on estimated wires, and the routed timing
# report, on extracted ones, so that both read the same figures.
proc clock_arrival {pin_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at $pin_name"
  }
  return [expr {1e9 * [tcl::mathfunc::$side {*}$found]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The lane's own insertion delay, earliest and latest, from its timing view
proc lane_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no ${kind}_clock_tree_path"
    }
    set latency($kind) $value
  }
  return [list $latency(min) $latency(max)]
}

proc lane_pin_arrivals {} {
  sta::worst_slack -max
  set found {}
  foreach name $::lane_insts {
    dict set found $name [clock_arrival $name/clk max]
  }
  return $found
}

# The branch root that a clock net hangs from, through buffers and gates
set branch_roots {clk_west_root west clk_east_root east clk_west_gates_root west_gates clk_east_gates_root east_gates}
set branch_of_net [dict create]
proc branch_of {net} {
  global branch_of_net branch_roots
  set name [$net getName]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
  }
  set branch ""
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[dict exists $branch_roots [$inst getName]]} {
      set branch [dict get $branch_roots [$inst getName]]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [branch_of [$input getNet]]
      }
    }
  }
  dict set branch_of_net $name $branch
  return $branch
}

# Latest clock arrival at each top register, sorted by branch
proc register_arrivals {} {
  global branch_of_net
  sta::worst_slack -max
  set branch_of_net [dict create]
  set found [dict create]
  foreach branch [dict values $::branch_roots] {
    dict set found $branch {}
  }
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set branch [branch_of [$term getNet]]
    if {$branch eq ""} {
      continue
    }
    dict lappend found $branch [clock_arrival [get_full_name $pin] max]
  }
  return [dict filter $found script {branch values} {expr {[llength $values] > 0}}]
}

# Mean arrival of each branch's registers, the lanes' registers counted at
# their pin arrival and the view's mean internal latency
proc branch_means {latency} {
  set means [register_arrivals]
  dict set means lanes [lmap value [dict values [lane_pin_arrivals]] {expr {$value + [mean $latency]}}]
  return [dict map {branch values} $means {mean $values}]
}
