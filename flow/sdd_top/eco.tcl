source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] antenna.tcl]

# LANE CLOCK PINS
# The tree stage balances the lanes' clock pins on estimated wires, and the
# router then took lane 1's spoke twice as long as the others: its pin came
# 0.48 ns after lane 3's (run top-18). Here the early lanes get a buffer
# between their driver and the pin, on the extracted wires, until the pins
# agree within 50 ps. The nets that the buffers make are a few microns long,
# so their missing parasitics change little.
proc lane_pin_arrival {name} {
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at $name/clk"
  }
  return [expr {1e9 * [tcl::mathfunc::max {*}$found]}]
}

# CLOCK FANOUT
# The tree builder gave tck's root buffer 16 loads against the kit's
# fanout limit of 8 (run top-19). A clone beside it takes half of them.
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach term [$output getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone]
    lassign [$inst getLocation] x y
    $clone setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block [$inst getName]_clone_net]
    $net setSigType CLOCK
    [$clone findITerm X] connect $net
    foreach term [lrange $loads [expr {[llength $loads] / 2}] end] {
      $term disconnect
      $term connect $net
    }
    incr clones
  }
  global_connect
  puts "ECO clock buffers split: $clones"
}

# SCAN INPUTS OF THE LANES
# The flow's constraints hold scan_en low at the lanes' scan_in pins, so
# hold there is only timed in the shift mode, where scan_in[29] missed by
# 0.041 ns at lane 3 (run top-19). Every lane scan_in that a top scan_in
# port drives gets a delay cell by the pin, which shift's 40 ns period
# absorbs.
proc delay_lane_scan_inputs {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach name $::lane_insts {
    foreach term [[$block findInst $name] getITerms] {
      set pin [[$term getMTerm] getName]
      if {![string match scan_in* $pin] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      set from_port 0
      while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
          set from_port 1
          break
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {!$from_port} {
        continue
      }
      lassign [$term getAvgXY] ok x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $name/$pin] \
        -location [list [expr {$x / double($dbu) - 6.0}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_delay_$count -net_name scan_delay_${count}_net
      incr count
    }
  }
  puts "ECO delay cells on lane scan inputs from ports: $count"
}

# PORT REGISTERS ON THE EXTRACTED WIRES
# Sign-off's port registers of clk (426 in func, top-22) include the last
# flop of each scan chain, whose output is also scan_out: the splitter's
# model beat register mdl_data[96] ends chain 0 and came at 4.624 ns against
# a mean of 4.08 ns (port skew 0.544 ns), while the tree stage's walk, which
# leaves the scan ports out, had 324 registers within 0.36 ns. The ECO
# walks from scan_out as well.
lappend port_patterns scan_out*

# With a goal of 0.4 ns the trim stopped at 0.452 ns (latest 4.857 ns, mean
# 4.405 ns; trial top-23a), since it raises only the registers more than 1.6
# goals below the latest, and sign-off had read the same database 0.04 ns
# worse than the ECO. A goal of 0.3 ns raises every register more than
# 0.48 ns below the latest.
set port_skew_goal 0.3

# The tree stage's walk takes every sg13g2_dl* cell for a latch and stops
# there, which the hold repair's delay cells (sg13g2_dlygate*) are not: the
# ECO walks through them.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  } elseif {[string match sg13g2_*df* $name]} {
    return flop
  } elseif {[string match sg13g2_dlygate* $name]} {
    return logic
  } elseif {[string match sg13g2_*lgcp* $name] || [string match sg13g2_dl* $name]} {
    return stop
  }
  return logic
}

# PATHS FROM THE LANES
# Sign-off times the lanes by their views, and flat timing of both netlists
# found hold 0.09 ns worse than the views gave on one path: u_lane2's
# mdl_ready to the splitter's mdl_valid[2], -0.026 ns at the fast corner
# (runs top-19 and lane-14). Every top flop that a lane output reaches
# through logic, with less than lane_hold_goal of hold slack here and more
# than a nanosecond of setup slack, gets a delay cell at its data pin.
set lane_hold_goal 0.15

proc lane_output_flops {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::lane_insts {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$term getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "no lane outputs found"
  }
  set pins [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {[string match sg13g2_*df* [$master getName]]} {
        if {$pin in {D SCD}} {
          dict set pins [$inst getName]/$pin $term
        }
      } elseif {![string match sg13g2_*lgcp* [$master getName]] && ![string match sg13g2_dl* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc delay_lane_output_paths {} {
  sta::worst_slack -min
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set read 0
  set wanted [lane_output_flops]
  foreach pin [all_registers -data_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      continue
    }
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    if {![dict exists $wanted $name]} {
      continue
    }
    incr read
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} {
      continue
    }
    if {$hold >= $::lane_hold_goal || $setup < 1.0} {
      continue
    }
    lassign [$term getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [get_full_name $pin]] \
      -location [list [expr {$x / double($dbu) - 4.0}] [expr {$y / double($dbu)}]] \
      -buffer_name lane_hold_delay_$count -net_name lane_hold_delay_${count}_net
    puts [format "ECO lane output path: %s hold %.3f setup %.3f" $name $hold $setup]
    incr count
  }
  if {!$read} {
    error "top flops behind lane outputs: [dict size $wanted] found, none timed"
  }
  if {$read != [dict size $wanted]} {
    puts "ECO note: [dict size $wanted] data pins behind lane outputs, $read of them timed"
  }
  puts "ECO delay cells on paths from lane outputs: $count of $read data pins"
}

proc eco_edits {} {
  split_clock_fanout
  delay_lane_scan_inputs

  # trst_n is held low in the flow's constraints, so repair never buffered
  # its 102 loads, which shift, capture and tap time live.
  unset_case_analysis [get_ports trst_n]

  set count 0
  for {set round 0} {$round < 30} {incr round} {
    sta::worst_slack -max
    set arrivals [dict create]
    foreach name $::lane_insts {
      dict set arrivals $name [lane_pin_arrival $name]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "ECO lane pins, round $round: [dict map {name value} $arrivals {format %.3f $value}]"
    set added 0
    dict for {name arrival} $arrivals {
      # Only where a buffer's step cannot take the pin past the latest
      if {$latest - $arrival <= 0.07} {
        continue
      }
      # A delay cell adds about 0.6 ns here, a small buffer about 0.1 ns
      set cell [expr {$latest - $arrival > 0.7 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      lassign [[[ord::get_db_block] findInst clk_${name}_driver] getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [list $name/clk] \
        -location [list [expr {$x / double($dbu) + 4.0 + 4.0 * $count}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_eco_delay_$count -net_name clk_eco_delay_${count}_net
      incr count
      incr added
    }
    if {!$added} {
      break
    }
  }
  puts "ECO lane pins balanced with $count cells"

  # With the lanes' clock pins settled: the port registers on the
  # extracted wires, then hold on the paths from the lanes
  trim_port_registers ECO {}
  delay_lane_output_paths
}

# ECO MARGINS
# Small margins, since these are the wires that sign-off reads
set eco_setup_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10

eco_stage 5_route
