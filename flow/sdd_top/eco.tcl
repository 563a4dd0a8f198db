source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] test_trees.tcl]

# LANE CLOCK PINS
# The tree stage balances the lanes' clock pins on estimated wires, and the
# router then took lane 1's spoke twice as long as the others: its pin came
# 0.48 ns after lane 3's (run top-18). Here the early lanes get a buffer
# ahead of their driver, on the extracted wires, until the pins agree within
# 70 ps. The nets that the buffers make have no wires in this session. With
# every lane's buffers in one row west of the drivers, those wires were up
# to 48 um long and made lanes 0, 2 and 3 up to 74 ps later than the first
# round had timed them (run top-32), so each lane's buffers stand beside its
# own driver, and the second round balances the pins again on its
# extraction.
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

proc balance_lane_pins {tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < 30} {incr round} {
    sta::worst_slack -max
    set arrivals [dict create]
    foreach name $::lane_insts {
      dict set arrivals $name [lane_pin_arrival $name]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "ECO lane pins ($tag), round $round: [dict map {name value} $arrivals {format %.3f $value}]"
    set added 0
    dict for {name arrival} $arrivals {
      # Only where a buffer's step cannot take the pin past the latest
      if {$latest - $arrival <= 0.07} {
        continue
      }
      # A delay cell adds about 0.6 ns here, a small buffer about 0.1 ns.
      # They go ahead of the lane's driver: between the driver and the pin
      # a small buffer drove the pin's 117.7 fF and added up to 0.29 ns a
      # step, so the pins leapfrogged to 1.88 to 1.95 ns where the latest
      # had been 1.65 ns, and the lanes' latest flop came 5.18 ns after clk
      # (run top-26, read flat with both levels' wires joined).
      # The far spoke runs on the isolated channel rule (clock.tcl), and a
      # buffer's step goes between the driver and the pin, as in the tree
      # stage, as the driver's own cell, so that the spoke keeps its wires.
      set index 0
      while {[$block findInst clk_eco_delay_${name}_$index] ne "NULL"} {
        incr index
      }
      lassign [[$block findInst clk_${name}_driver] getLocation] x y
      if {$latest - $arrival > 0.7} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list clk_${name}_driver/A] \
          -location [list [expr {$x / double($dbu) - 4.0 - 4.0 * $index}] [expr {$y / double($dbu)}]] \
          -buffer_name clk_eco_delay_${name}_$index -net_name clk_eco_delay_${name}_${index}_net
      } else {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name/clk] \
          -location [list [expr {$x / double($dbu) + 6.0 + 4.0 * $index}] [expr {$y / double($dbu)}]] \
          -buffer_name clk_eco_delay_${name}_$index -net_name clk_eco_delay_${name}_${index}_net
      }
      incr count
      incr added
    }
    if {!$added} {
      break
    }
  }
  puts "ECO lane pins ($tag) balanced with $count cells"
}

# PORT REGISTERS ON THE EXTRACTED WIRES
# Sign-off's port registers of clk (426 in func, top-22) include the last
# flop of each scan chain, whose output is also scan_out: the splitter's
# model beat register mdl_data[96] ends chain 0 and came at 4.624 ns against
# a mean of 4.08 ns (port skew 0.544 ns), while the tree stage's walk, which
# leaves the scan ports out, had 324 registers within 0.36 ns. The ECO
# walks from scan_out as well.
lappend port_patterns scan_out*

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

# REGISTER BRANCHES ON THE EXTRACTED WIRES
# The tree stage balances its four register branches against the lanes'
# registers on estimated wires, which take every clock wire at the kit's
# clock resistance. Routed, the trunks ran on Metal3 at about two thirds of
# it, and sign-off read the spine's registers 0.8 ns and the strip's 0.25 ns
# ahead of the lanes' (run top-23: means 4.04 and 4.59 ns against the lanes'
# 4.84 ns, slow corner). That left sign-off's port registers 0.533 ns from
# the mean of all registers and the lanes' scan outputs half a period less
# 0.75 ns to reach the strip. Here the early branches get buffers and delay
# cells at their roots, as in the tree stage, until their registers' mean
# arrival is within a buffer's step of the lanes' registers' (pin arrival
# and the view's mean internal latency).
proc lane_view_latency {} {
  set channel [open [dict get $::lane_libs slow]]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "the lane's slow view has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set branch_roots {clk_west_root west clk_east_root east clk_west_gates_root west_gates clk_east_gates_root east_gates}

proc register_branch {net} {
  global branch_memo branch_roots
  set name [$net getName]
  if {[dict exists $branch_memo $name]} {
    return [dict get $branch_memo $name]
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
        set branch [register_branch [$input getNet]]
      }
    }
  }
  dict set branch_memo $name $branch
  return $branch
}

proc branch_means {lane_latency} {
  global branch_memo
  set branch_memo [dict create]
  sta::worst_slack -max
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set branch [register_branch [$term getNet]]
    if {$branch ne ""} {
      dict lappend found $branch [port_clock_arrival [get_full_name $pin]]
    }
  }
  foreach name $::lane_insts {
    dict lappend found lanes [expr {[lane_pin_arrival $name] + $lane_latency}]
  }
  foreach branch [concat [dict values $::branch_roots] lanes] {
    if {![dict exists $found $branch]} {
      error "no register arrivals on the $branch branch"
    }
  }
  return [dict map {branch values} $found {port_mean $values}]
}

proc balance_register_branches {} {
  set latency [lane_view_latency]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < 20} {incr round} {
    set means [branch_means $latency]
    set target [dict get $means lanes]
    puts "ECO branches, round $round: [dict map {branch value} $means {format %.3f $value}]"
    set added 0
    dict for {root branch} $::branch_roots {
      set gap [expr {$target - [dict get $means $branch]}]
      if {$gap > 0.9} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$gap > 0.35} {
        set cell sg13g2_dlygate4sd1_1
      } elseif {$gap > 0.08} {
        set cell sg13g2_buf_4
      } else {
        continue
      }
      lassign [[[ord::get_db_block] findInst $root] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $root/A] \
        -location [list [expr {$x / double($dbu) + 4.0 + 3.0 * $round}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_branch_delay_$count -net_name clk_branch_delay_${count}_net
      incr count
      incr added
    }
    if {!$added} {
      break
    }
  }
  puts "ECO branches balanced with $count cells"
}

# PORT REGISTERS AGAINST THE MEAN OF ALL REGISTERS
# Sign-off holds each port register within 0.5 ns of the mean clock arrival
# of all registers of clk, midway between early and late at each corner, as
# the constraints' port budgets count it; the tree stage's trim compared the
# port registers with their own mean. Here both come from the measure that
# the constraints use. Once the branches agree, a port register more than
# the goal before the mean gets a buffer between its leaf net and its clock
# pin; one more than the goal after it is reported, since only its branch
# could bring it earlier.
set port_skew_goal 0.4

proc port_register_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set registers [port_path_registers]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $registers $pin_name]} {
      continue
    }
    dict for {corner seconds} $corners {
      dict set offsets $corner $pin_name [expr {1e9 * ($seconds - [dict get $means $corner])}]
    }
  }
  if {[dict size [dict get $offsets slow]] != [dict size $registers]} {
    error "port registers: [dict size $registers] found, [dict size [dict get $offsets slow]] measured"
  }
  return [list $registers $offsets $means]
}

proc trim_early_port_registers {tag} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    lassign [port_register_offsets] registers offsets means
    dict for {corner values} $offsets {
      set early [tcl::mathfunc::min {*}[dict values $values]]
      set late [tcl::mathfunc::max {*}[dict values $values]]
      puts [format "%s port registers, round %d, %s: %d, mean of all registers %.3f ns, from %.3f to %+.3f ns" \
        $tag $round $corner [dict size $values] [expr {1e9 * [dict get $means $corner]}] $early $late]
    }
    set leaves [dict create]
    dict for {pin offset} [dict get $offsets slow] {
      if {$offset < -$::port_skew_goal} {
        set term [dict get $registers $pin]
        dict lappend leaves [[$term getNet] getName] [list $pin $term]
      }
    }
    if {![dict size $leaves]} {
      break
    }
    dict for {net loads} $leaves {
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [[lindex $load 1] getAvgXY] ok x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
      set name [string tolower $tag]_port_delay_$::port_delay_count
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap load $loads {lindex $load 0}] \
        -location [list [port_mean $xs] [port_mean $ys]] -buffer_name $name -net_name ${name}_net
      incr ::port_delay_count
      incr added
    }
  }
  puts "$tag port registers trimmed with $added cells"
}

# LONG NETS
# Repair buffers a long net that misses its slew or load limit by a buffer
# beside the driver, which then drives the same wire: in trial top-38 two
# 2.6 mm nets from the ingress strip to the spine left a buffer driving
# 0.48 pF against 0.30 pF in both ECO rounds. A two-pin net that misses
# either limit on the extracted wires gets repeaters every 0.7 mm along it
# instead.
set repeater_pitch 700.0

proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] [$term getNet]
    }
  }
  return [dict values $nets]
}

# Repeaters along a two-pin net from DRIVER to LOAD, one every repeater
# pitch; returns how many
proc repeat_net {tag load driver net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] ok x0 y0
  lassign [$load getAvgXY] ok x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set steps [expr {int(ceil($length / $::repeater_pitch))}]
  if {$steps < 2} {
    return 0
  }
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {($x0 + $fraction * ($x1 - $x0)) / double($dbu)}]
    set y [expr {($y0 + $fraction * ($y1 - $y0)) / double($dbu)}]
    set name [string tolower $tag]_repeater_$::repeater_count
    incr ::repeater_count
    set repeater [tree_buffer $name sg13g2_buf_4 [list $x $y] $net [list $load]]
    set load [$repeater findITerm A]
  }
  puts [format "%s long net %s: %.0f um, %d repeaters" $tag [$net getName] $length [expr {$steps - 1}]]
  return [expr {$steps - 1}]
}
set repeater_count 0

# WEAK DRIVERS OF LONG NETS
# Round 1's repair_design buffers a long net by a small buffer beside its
# driver, timed without the wire: in the release 1.6 run it put buf_1 and
# buf_2 cells at the ingress strip on three 2 mm nets to the spine, and the
# second round ended with one at 0.39 pF against 0.30 pF once it had been
# routed again. After repair in the second round, the driver of every
# two-pin signal net longer than two repeater pitches that is a buffer
# smaller than buf_8 becomes a buf_8, in place: no cell moves, and the
# rerouted nets are the ones that it touches. A run in which repeaters went
# on all 59 such nets in round 1 read -0.547 ns after it (release 1.6 run,
# second attempt), so the first round is left as it was.
set long_net_length 1400.0

proc strengthen_long_net_drivers {tag} {
  set db [ord::get_db]
  set strong [$db findMaster sg13g2_buf_8]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach term $terms {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        set load $term
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$load getAvgXY] ok x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length <= $::long_net_length} {
      continue
    }
    [$driver getInst] swapMaster $strong
    puts [format "%s long net %s: %.0f um, driver %s from %s to sg13g2_buf_8" \
      $tag [$net getName] $length [[$driver getInst] getName] $master]
    incr count
  }
  puts "$tag drivers of two-pin nets over $::long_net_length um strengthened: $count"
}

proc repeat_long_nets {tag} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [violating_nets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lappend loads $term
      }
    }
    if {$driver eq "" || [llength $loads] != 1} {
      puts "$tag long net [$net getName]: [llength $loads] loads, left to repair"
      continue
    }
    set added [repeat_net $tag [lindex $loads 0] $driver $net]
    incr count $added
  }
  puts "$tag repeaters on long nets: $count"
}

# CAPTURE DELAY BEHIND A CLOCK GATE
# A register group behind one clock gate that misses setup and has slack on
# every path it launches takes its clock later, by delay cells between the
# gate's output and the group's tree (useful skew). In trial runs top-39 and
# top-40 the singular-event counter (u_ahb_regs.singular, 32 flops behind
# its own gate) missed setup by 0.24 to 0.40 ns on the path from a lane's
# sts_singular through the four-bit sum and the 32-bit carry chain, where
# sizing had nothing left and repair's pin swaps were timed without their
# wires; its paths to hrdata had 1.92 ns and its own increment 1.55 ns. A
# group is delayed only when its worst launched path to another register
# or port keeps the delay plus 0.10 ns, and no port register in it comes
# past the port skew goal; hold into it is left to the hold repair.
set capture_delay_margin 0.05
set capture_port_bound 0.45

proc gate_above {term} {
  # The clock gate whose output tree reaches this clock pin, through
  # buffers alone
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dly* $master]} {
      return ""
    }
    set term [$driver findITerm A]
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc gate_group_registers {gate} {
  # Every clock pin of a register in the gate's output tree
  set pins {}
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$term isClocked]} {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc worst_launched_slack {registers} {
  # Worst setup slack, slow corner, of paths that the group launches to
  # anything outside the group
  set inside [dict create]
  foreach pin $registers {
    dict set inside [file dirname $pin] 1
  }
  set worst 1e9
  set ends [find_timing_paths -from [get_cells [dict keys $inside]] -path_delay max \
    -corner slow -group_path_count 200 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set inst [file dirname $pin]
    if {[dict exists $inside $inst]} {
      continue
    }
    set worst [expr {min($worst, 1e9 * [$end slack])}]
  }
  return $worst
}

proc delay_capture_groups {tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set done [dict create]
  for {set round 0} {$round < 5} {incr round} {
    set groups [dict create]
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                   -group_path_count 200 -endpoint_path_count 1] {
      set pin [sta::sta_to_db_pin [$end pin]]
      if {$pin eq "NULL"} {
        continue
      }
      set inst [$pin getInst]
      set clock_term ""
      foreach term [$inst getITerms] {
        if {[$term isClocked]} {
          set clock_term $term
        }
      }
      if {$clock_term eq ""} {
        continue
      }
      set gate [gate_above $clock_term]
      if {$gate eq ""} {
        continue
      }
      set slack [expr {1e9 * [$end slack]}]
      set name [$gate getName]
      if {![dict exists $groups $name] || $slack < [dict get $groups $name]} {
        dict set groups $name $slack
      }
    }
    set added 0
    dict for {name slack} $groups {
      set gate [$block findInst $name]
      set registers [gate_group_registers $gate]
      if {![llength $registers]} {
        continue
      }
      set need [expr {$::capture_delay_margin - $slack}]
      set launched [worst_launched_slack $registers]
      # Port registers by their pin names as the timer spells them, with
      # the escapes taken out
      lassign [port_register_offsets] port_regs offsets means
      set late_offsets [dict create]
      foreach corner {slow fast} {
        dict for {pin offset} [dict get $offsets $corner] {
          dict set late_offsets $corner [string map {\\ ""} $pin] $offset
        }
      }
      set late -1e9
      set ports 0
      foreach pin $registers {
        set key [string map {\\ ""} $pin]
        foreach corner {slow fast} {
          if {[dict exists $late_offsets $corner $key]} {
            set late [expr {max($late, [dict get $late_offsets $corner $key])}]
            incr ports
          }
        }
      }
      # The delay is bounded by sign-off's port skew rule (0.5 ns) less
      # 0.05 ns; a fast-corner offset counts at the same delay, which is
      # pessimistic, since delay cells are faster there.
      set room [expr {$late > -1e8 ? $::capture_port_bound - $late : 1e9}]
      set verdict ""
      if {$launched < $need + 0.10} {
        set verdict "launched paths keep [format %.3f $launched] ns"
      } elseif {$room < 0.08} {
        set verdict "its port registers lie [format %.3f $late] ns after the mean"
      } elseif {$room < $need} {
        set verdict ""
        set need $room
      }
      puts [format "%s capture group %s: %d port register pins, latest %.3f ns after the mean, delay wanted up to %.3f ns" \
        $tag $name $ports [expr {$late > -1e8 ? $late : 0.0}] $need]
      puts [format "%s capture group %s: %d registers, setup %.3f ns, launched %.3f ns%s" \
        $tag $name [llength $registers] $slack $launched [expr {$verdict eq "" ? "" : ", left: $verdict"}]]
      if {$verdict ne ""} {
        continue
      }
      if {$need < 0.08} {
        continue
      }
      # A buffer a round, about 0.15 ns (buf_4) or 0.09 ns (buf_1) at the
      # slow corner, so that the port bound is met step by step
      if {$need > 0.15} {
        set cell sg13g2_buf_4
      } else {
        set cell sg13g2_buf_1
      }
      set output [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach term [$output getITerms] {
        if {![$term isOutputSignal]} {
          lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
      }
      lassign [$gate getLocation] x y
      set buffer [string tolower $tag]_capture_delay_$count
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$x / double($dbu) + 6.0 + 3.0 * $round}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr count
      incr added
    }
    if {!$added} {
      break
    }
  }
  puts "$tag capture groups delayed with $count cells"
}

proc eco_edits {} {
  repeat_long_nets ECO
  balance_lane_pins eco

  # With the lanes' clock pins settled: the register branches to the
  # lanes, the port registers against the mean, then hold on the paths
  # from the lanes
  balance_register_branches
  trim_early_port_registers ECO
  delay_capture_groups ECO
  delay_lane_output_paths
}

# SECOND ROUND
# The first round times its edits on the parasitics extracted before them,
# so a net that its repair made or moved has no wire in its view: a buffer
# that it put on trst_n drove 337 fF at sign-off against 300 fF (run
# top-23). The second round, a session of its own, extracts the first
# round's routed database again, balances the lanes' clock pins on those
# wires and repairs; the first round's other edits are not repeated.
proc eco_edits_second {} {
  repeat_long_nets ECO2
  balance_lane_pins eco2
  trim_early_port_registers ECO2
  delay_capture_groups ECO2
}

# ECO MARGINS
# Small margins, since these are the wires that sign-off reads
set eco_setup_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10

# THE STAGE
# As flow/lib's ECO stage, with the constraints read once the extracted
# wires are in: the port budgets take their reference register by the mean
# clock arrival when they are read, and read before the wires they took a
# register that the wires then put 0.05 ns late, so hold at hready read
# +0.031 ns here and -0.018 ns at sign-off (run top-23).
# NETS WHOSE EXTRACTION IS IN PIECES
proc top_eco_stage {stage source_stage edits} {
  global build_dir filler_cells hold_margin sdc_file macro_cells kit_dont_use
  stage_start $stage
  read_kit {slow fast} $macro_cells [level_view_lefs] [level_view_libs {slow fast}]
  read_db $build_dir/$source_stage.odb
  kit_set_rc
  set_route_adjustments

  # Extraction rewrites the wires that it reads, so it runs in a session
  # of its own
  set script $build_dir/${stage}_extract.tcl
  set channel [open $script w]
  puts $channel [list read_db $build_dir/$source_stage.odb]
  puts $channel [list define_process_corner -ext_model_index 0 typical]
  puts $channel [list extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules]
  puts $channel [list write_spef $build_dir/${stage}_before.spef]
  close $channel
  exec openroad -threads 4 -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::kit_loaded_corners {
    kit_scaled_spef $build_dir/${stage}_before.spef $corner $build_dir/${stage}_before_$corner.spef
    read_spef -corner $corner $build_dir/${stage}_before_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_dont_use $kit_dont_use
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$stage.drv_before.rpt

  set pieces [partially_annotated_nets]
  puts "ECO nets extracted in pieces: [dict size $pieces] [dict keys $pieces]"
  remove_fillers
  set before [placed_cells]
  global_route -start_incremental
  split_tie_nets $pieces
  $edits
  set diode_nets [hold_diode_fanout_nets]
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  # No pin swaps: the extracted parasitics of a swapped gate's nets keep
  # their nodes at the old pins, so repair times the swap without the wire
  # that it moves (trial top-39: a swap timed at +0.128 ns read -0.219 ns
  # once routed and extracted). Resizing keeps the pins and is timed on the
  # extracted wires.
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[llength $diode_nets]} {
    unset_dont_touch [get_nets $diode_nets]
  }
  # Repair's buffers are timed without wire, as in the lane's ECO: in the
  # release run of commit 0345cb7 the second round left three sg13g2_buf_1
  # (wire26499, wire26580, wire26581) driving 60 to 263 fF on
  # abort_inspection's net, and sign-off read -1.152 ns there.
  size_added_buffers $before

  # Legalise only what the repair added or resized
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  lassign [eco_touched_nets $before] changed touched
  set touched [dict merge $pieces $touched]
  set cleared 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: $changed cells added, resized, moved or reconnected, $cleared routed nets cleared"
  global_route -end_incremental -congestion_report_file $build_dir/reports/$stage.congestion.rpt

  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  set arguments [list -output_drc $build_dir/reports/$stage.drc.rpt \
    -output_maze $build_dir/logs/$stage.maze.log -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$arguments
  set round 0
  while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$arguments
    incr round
  }
  check_antennas -report_file $build_dir/reports/$stage.antennas.rpt
  set drc_count [detailed_route_num_drvs]
  puts "ECO ROUTE: $drc_count violations after the last iteration, $round antenna rounds"

  stage_save
  extract_corner_parasitics $build_dir/${stage}_after
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_stage slow
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$stage.drv_after.rpt
  if {![design_is_routed]} {
    error "$::design: nets left unrouted after the ECO"
  }
  if {$drc_count > 0} {
    error "$::design: $drc_count routing violations left after the ECO"
  }
}

if {[info exists eco_round] && $eco_round == 2} {
  top_eco_stage 5_eco2 5_eco eco_edits_second
} else {
  top_eco_stage 5_eco 5_route eco_edits
}
