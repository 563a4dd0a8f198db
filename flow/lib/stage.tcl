# Technology, cell and macro views, and Liberty for each named corner
proc read_kit {corners macros {view_lefs {}} {view_libs {}}} {
  global kit_tech_lef kit_cell_lef
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach cell $macros {
    set lef [kit_antenna_lef [kit_macro_file $cell lef ""]]
    read_lef $lef
    file delete -force [file dirname $lef]
  }
  foreach lef $view_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  set ::kit_loaded_corners $corners

  # Sign-off times recovery, removal and clock gates, so repair sees them too
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach corner $corners {
    read_liberty -corner $corner [kit_cell_lib $corner]
    foreach cell $macros {
      read_liberty -corner $corner [kit_macro_file $cell lib $corner]
    }
    if {[dict exists $view_libs $corner]} {
      read_liberty -corner $corner [dict get $view_libs $corner]
    }
  }
}

proc stage_start {name} {
  global stage_name stage_clock
  set stage_name $name
  set stage_clock [clock seconds]
  file mkdir $::build_dir/reports
}

proc stage_save {} {
  global stage_name stage_clock
  write_db $::build_dir/$stage_name.odb
  puts "STAGE $stage_name [expr {[clock seconds] - $stage_clock}] s"
}

# Standard-cell area (fill, decap, taps and blocks excepted) and the
# free area: the rows, which the keep-outs have already cut around the macros.
proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
        || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

proc row_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    incr area [expr {[$box dx] * [$box dy]}]
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Slack, violations, the worst paths and the area, in the log and in reports/
proc report_stage {corner} {
  global stage_name
  set prefix $::build_dir/reports/$stage_name
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set cell_area [std_cell_area]
  set free_area [row_area]
  set summary [format "%s: wns %.3f ns, tns %.2f ns, cells %d, std cell area %.0f um2, utilization %.1f%%" \
    $stage_name $wns $tns [llength [[ord::get_db_block] getInsts]] $cell_area \
    [expr {100.0 * $cell_area / $free_area}]]
  puts "SUMMARY $summary"
  set channel [open $prefix.summary w]
  puts $channel $summary
  close $channel

  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -format full_clock_expanded > $prefix.paths.rpt
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -from [all_registers] -to [all_registers] > $prefix.registers.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  report_design_area > $prefix.area.rpt
  report_cell_usage -file $prefix.cells.rpt
}

proc apply_routing_settings {} {
  global min_signal_layer max_signal_layer layer_adjustment
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
}

# About 700 pixels across, supply wires and pins hidden
proc save_layout_image {path} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[$die dx] / 700.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $path
}

# Each tie-cell load gets its own tie cell next to it. The command wants the
# library's name in its argument and does nothing, without a message, when
# the name misses.
proc split_tie_nets {} {
  foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 2 [get_name [$lib_cell liberty_library]]/$cell/$port
    estimate_parasitics -placement
  }
}
