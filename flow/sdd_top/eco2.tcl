# The ECO's second round: the first round's routed database extracted again
# and repaired on those wires (eco.tcl says why)
set eco_round 2

# LOADS THAT REPAIR LEAVES
# On the re-extracted wires repair_design read the inverted output of
# cfg_tolerance[0] at 612 fF against its 600 fF limit, reported the net as
# repaired and changed nothing, in both rounds of run top-27, and sign-off
# failed it. After repair_design, every driver still over its limit gets a
# buffer by it that takes all its loads.
rename repair_design kit_repair_design
proc repair_design {args} {
  kit_repair_design {*}$args
  strengthen_long_net_drivers ECO2
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "no pin $pin_name, which is over its load limit"
    }
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      error "$pin_name is over its load limit and drives a port"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    lassign [$term getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$x / double($dbu) + 4.0}] [expr {$y / double($dbu)}]] \
      -buffer_name eco2_load_buffer_$count -net_name eco2_load_buffer_${count}_net
    puts "ECO2 load buffer on $pin_name, [llength $loads] loads"
    incr count
  }
  puts "ECO2 drivers over their load limit buffered: $count"
}

source [file join [file dirname [info script]] eco.tcl]

# The round ends within every slew and load limit on its own extraction
set channel [open $build_dir/reports/5_eco2.drv_after.rpt]
set after [read $channel]
close $channel
if {[string match "*VIOLATED*" $after]} {
  error "slew or load limits missed after the ECO's second round: see $build_dir/reports/5_eco2.drv_after.rpt"
}
