# ECO STAGE
# Repair of the routed database against the parasitics that sign-off
# extracts. Cells that were there before stay locked while the new and the
# resized ones are legalised, and only nets whose pins changed or moved lose
# their wires before the router runs again.
# A cell's master, place and connections. Connections count, since
# repair_timing swaps a gate's commutative inputs without moving it: in
# trial top-39 a swap that repair timed at +0.128 ns left the routed wires
# on the old pins, and the routed database read -0.219 ns.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The nets whose wires the ECO clears: every signal net of a cell that was
# added, resized or moved, and of a cell that kept its master and place
# only the nets on the pins whose connection changed, before and after.
# Cleared by whole cells, a buffer on one SRAM output reconnected that
# macro, and all its nets lost their wires: run lane-28's ECO cleared 323
# nets for 23 changed cells, sram2's and sram3's among them, and rerouted
# the address net A_BIST_ADDR[2] so that its diodes joined the SRAM's gate
# only on Metal5 (strict antenna check, design review P56). Returns the
# count of changed cells and a dictionary of nets by name.
proc eco_touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} {
        continue
      }
      incr changed
      if {[lrange $was 0 2] eq [lrange $now 0 2]} {
        set old_pins [lindex $was 3]
        dict for {pin net_name} [lindex $now 3] {
          set old_name [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
          if {$old_name eq $net_name} {
            continue
          }
          foreach candidate [list $old_name $net_name] {
            if {$candidate eq ""} {
              continue
            }
            set net [$block findNet $candidate]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set touched $candidate $net
            }
          }
        }
        continue
      }
    } else {
      incr changed
    }
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  # Nets that lost a removed buffer, or were made by the repair
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  return [list $changed $touched]
}

# The kit's Liberty gives every output a fanout limit of 8
# (default_max_fanout), and the resizer counts antenna diodes as loads,
# while sign-off counts cells that the net drives. In run lane-28 the ECO
# split a net of three loads and ten diodes, the address net of two SRAMs,
# for that limit alone, and the rerouted halves broke the strict antenna
# check (design review P56). A net that is over the limit only by its
# diodes is kept from repair; one with a slew or load miss then stays
# missed and stops the stage at its check after routing.
set kit_max_fanout 8

proc hold_diode_fanout_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr loads
      if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
    set loads [expr {$loads + [llength [$net getBTerms]]}]
    if {$loads > $::kit_max_fanout && $loads - $diodes <= $::kit_max_fanout} {
      lappend held [$net getName]
    }
  }
  if {[llength $held]} {
    set_dont_touch [get_nets $held]
  }
  puts "ECO nets over the fanout limit only by their diodes, kept from repair: [llength $held] $held"
  return $held
}

# Buffers that repair adds on the routed database drive new nets, which
# have no parasitics, so repair times them on wire-load models without
# wire and picks the smallest. In run lane-27 repair split a 13-load net
# for the kit's fanout limit of 8 (ten of the loads antenna diodes) with
# two sg13g2_buf_1, one of which then drove 0.132 pF over 550 um once
# routed: 1.107 ns at u_model_sram3.u_macro/A_BIST_ADDR[2] against
# 0.595 ns. Each added buffer is sized here for the wire that its net
# will carry: the pins' half perimeter, times 1.5 for the router's detours
# (that net: 0.118 pF routed over a 550 um half perimeter, 1.3 times at
# the largest layer capacitance), times the largest layer capacitance of
# kit_layer_cap, plus 5 fF a load. The smallest buffer whose load limit
# takes it is chosen; the limits give about 0.3 ns at the output in the
# slow corner (sg13g2_buf_1 gave 0.830 ns at 0.132 pF, about 6.3 ns/pF,
# and the stronger buffers are taken to scale with their drive), which
# leaves the rest of the macros' 0.595 ns limit to the wire.
set eco_buffer_loads {sg13g2_buf_1 0.048 sg13g2_buf_2 0.095 sg13g2_buf_4 0.19 sg13g2_buf_8 0.38}

proc size_added_buffers {before} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set per_um 0.0
  dict for {layer capacitance} $::kit_layer_cap {
    set per_um [expr {max($per_um, $capacitance)}]
  }
  set count 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] || ![dict exists $::eco_buffer_loads $master]} {
      continue
    }
    incr count
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      error "added buffer [$inst getName] drives no net"
    }
    set xs {}
    set ys {}
    set loads 0
    foreach term [[$output getNet] getITerms] {
      lassign [$term getAvgXY] ok x y
      if {!$ok} {
        lassign [[$term getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {1.5 * $half * $per_um + 0.005 * $loads}]
    set chosen ""
    dict for {cell limit} $::eco_buffer_loads {
      if {$load <= $limit} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      set chosen sg13g2_buf_8
    }
    if {$chosen ne $master && [dict get $::eco_buffer_loads $chosen] > [dict get $::eco_buffer_loads $master]} {
      $inst swapMaster [$db findMaster $chosen]
      puts [format "ECO added buffer %s: %.0f um, %d loads, %.3f pF estimated, %s to %s" \
        [$inst getName] $half $loads $load $master $chosen]
      incr resized
    }
  }
  puts "ECO added buffers: $count, sized up for their wire: $resized"
}

# The detailed router may join two parts of a net through a cell's pin
# shape; the layout then connects, but extraction ends each part at the pin
# and leaves the loads behind it without a path from the driver. In the
# release 1.6 run the tie net of a top spare group (spare_6_low, 25 loads)
# came out of routing so, and sign-off's parasitics check failed it. Each
# ECO round clears the wires of every net whose driver the extracted
# parasitics annotate only in part, so that the router routes it again.
# In the release 1.7 run the lane's spare_30_low came out of routing so
# (spare_30_aoi_0/A1 unannotated), and sign-off's parasitics check failed
# the lane.
proc partially_annotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set nets [dict create]
  set inside 0
  set found -1
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> found]} {
      set inside 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set inside 0
      continue
    }
    if {$inside && [regexp {^ (\S+)$} $line -> pin_name]} {
      set term [sta::sta_to_db_pin [get_pins $pin_name]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "partly annotated driver $pin_name has no net"
      }
      dict set nets [[$term getNet] getName] [$term getNet]
    }
  }
  if {$found < 0} {
    error "no count of partly annotated drivers"
  }
  if {[dict size $nets] != $found} {
    error "$found partly annotated drivers reported, [dict size $nets] read"
  }
  return $nets
}

# A tie net extracted in pieces is split: its flop pins keep their tie
# cell and the other loads get a second tie cell of the same kind beside
# the first. In the release 1.6 run, clearing spare_6_low and routing it
# again gave the same join through spare_6_buf_0/A in both ECO rounds,
# with the tie cell and the flop's five pins on one side of it and the 19
# gate pins on the other.
proc split_tie_nets {pieces {per_cell 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set made [dict create]
  dict for {name net} $pieces {
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        lappend loads $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    set moved {}
    foreach term $loads {
      if {![string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
        lappend moved $term
      }
    }
    if {$per_cell} {
      # each load cell on a tie cell of its own, the first one kept where
      # every load is a gate pin
      set groups [dict create]
      foreach term $moved {
        dict lappend groups [[$term getInst] getName] $term
      }
      if {[llength $moved] == [llength $loads]} {
        set groups [dict remove $groups [lindex [dict keys $groups] 0]]
      }
    } else {
      if {![llength $moved] || [llength $moved] == [llength $loads]} {
        set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
      }
      set groups [dict create {} $moved]
    }
    set index 0
    dict for {load_name moved} $groups {
      set tie_name [[$driver getInst] getName]_split[expr {$per_cell ? "_$index" : ""}]
      incr index
      set inst [odb::dbInst_create $block $master $tie_name]
      if {$per_cell} {
        lassign [[[lindex $moved 0] getInst] getLocation] x y
      } else {
        lassign [[$driver getInst] getLocation] x y
      }
      $inst setLocation [expr {$x + round(4.0 * $dbu)}] $y
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${tie_name}_net]
      [$inst findITerm [[$driver getMTerm] getName]] connect $new_net
      # The supply pins take the first tie cell's nets here: global_connect
      # skips a dont_touch cell, and the release 1.6 run's fourth attempt
      # left spare_6_tie_0_split/VDD and VSS on no net (sign-off grid and ir)
      foreach term [[$driver getInst] getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          if {[$term getNet] eq "NULL"} {
            error "tie cell [[$driver getInst] getName] pin [[$term getMTerm] getName] is on no net"
          }
          [$inst findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
      }
      # Spare cells are dont_touch, which also bars reconnecting their pins:
      # lifted for the move and set again
      set net_kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach term $moved {
        set load_inst [$term getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $term disconnect
        $term connect $new_net
        $load_inst setDoNotTouch $kept
      }
      $net setDoNotTouch $net_kept
      $new_net setDoNotTouch $net_kept
      if {[[$driver getInst] isDoNotTouch]} {
        $inst setDoNotTouch 1
      }
      puts "ECO tie net $name split: [llength $moved] of [llength $loads] loads on $tie_name"
      dict set made ${tie_name}_net $new_net
    }
  }
  return $made
}

# The routed database extracted in a session of its own, as at the stage's
# start, and its nets whose drivers the parasitics annotate only in part.
proc routed_pieces {prefix} {
  write_db $prefix.odb
  set script $prefix.tcl
  set channel [open $script w]
  puts $channel [list read_db $prefix.odb]
  puts $channel [list define_process_corner -ext_model_index 0 typical]
  puts $channel [list extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules]
  puts $channel [list write_spef $prefix.spef]
  close $channel
  exec openroad -threads 4 -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::kit_loaded_corners {
    kit_scaled_spef $prefix.spef $corner ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  return [partially_annotated_nets]
}

proc eco_stage {source_stage} {
  global build_dir filler_cells hold_margin sdc_file macro_cells kit_dont_use
  stage_start 5_eco
  read_kit {slow fast} $macro_cells [level_view_lefs] [level_view_libs {slow fast}]
  read_db $build_dir/$source_stage.odb
  kit_set_rc
  set_route_adjustments

  # Extraction rewrites the wires that it reads, and the router then stopped
  # on non-orthogonal segments (DRT-1010), so the routed database is
  # extracted in a session of its own.
  set script $build_dir/5_eco_extract.tcl
  set channel [open $script w]
  puts $channel [list read_db $build_dir/$source_stage.odb]
  puts $channel [list define_process_corner -ext_model_index 0 typical]
  puts $channel [list extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules]
  puts $channel [list write_spef $build_dir/5_eco_before.spef]
  close $channel
  exec openroad -threads 4 -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::kit_loaded_corners {
    kit_scaled_spef $build_dir/5_eco_before.spef $corner $build_dir/5_eco_before_$corner.spef
    read_spef -corner $corner $build_dir/5_eco_before_$corner.spef
  }

  # The port budgets take their reference register by the mean clock
  # arrival when the constraints are read, so they are read on the
  # extracted wires.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_dont_use $kit_dont_use
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/5_eco.drv_before.rpt

  set pieces [partially_annotated_nets]
  puts "ECO nets extracted in pieces: [dict size $pieces] [dict keys $pieces]"
  remove_fillers
  set before [placed_cells]
  global_route -start_incremental
  split_tie_nets $pieces
  if {[info procs eco_edits] ne ""} {
    eco_edits
  }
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
  size_added_buffers $before

  # Legalise only what the edits and the repair added, resized or moved
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1]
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
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco.congestion.rpt

  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  set arguments [list -output_drc $build_dir/reports/5_eco.drc.rpt \
    -output_maze $build_dir/logs/5_eco.maze.log -drc_report_iter_step 5 -verbose 1]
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

  # TIE NETS STILL IN PIECES
  # The split tie net can itself come out of the router joined through a
  # pin shape (run lane-39: spare_12_tie_0_split_net, 20 gate pins), so the
  # routed database is extracted again and every tie net still in pieces is
  # split once more, one tie cell for each load cell, and routed again.
  for {set retry 0} {1} {incr retry} {
    set left [routed_pieces $build_dir/5_eco_check$retry]
    puts "ECO nets extracted in pieces after routing: [dict size $left] [dict keys $left]"
    if {![dict size $left]} {
      break
    }
    if {$retry == 2} {
      error "$::design: nets extracted in pieces after the ECO: [dict keys $left]"
    }
    remove_fillers
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set placed [$inst getName] 1
    }
    global_route -start_incremental
    set made [split_tie_nets $left 1]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    dict for {name net} [dict merge $left $made] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    detailed_route {*}$arguments
  }

  check_antennas -report_file $build_dir/reports/5_eco.antennas.rpt
  set drc_count [detailed_route_num_drvs]
  puts "ECO ROUTE: $drc_count violations after the last iteration, $round antenna rounds"

  stage_save
  extract_corner_parasitics $build_dir/5_eco_after
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_stage slow
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/5_eco.drv_after.rpt
  if {[file size $build_dir/reports/5_eco.drv_after.rpt] > 0} {
    error "$::design: slew or load limits missed after the ECO ($build_dir/reports/5_eco.drv_after.rpt)"
  }
  if {![design_is_routed]} {
    error "$::design: nets left unrouted after the ECO"
  }
  if {$drc_count > 0} {
    error "$::design: $drc_count routing violations left after the ECO"
  }
}
