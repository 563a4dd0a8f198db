source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

# SRAM OUTPUT LOADS
# The kit's Liberty limits every SRAM output to 64 fF. The resizer left
# u_model_sram3's A_DOUT[14] at 65.5 fF in sign-off (run lane-14), since it
# does not buffer a net that a macro drives. Every macro output whose net
# carries more than 90% of the limit at the slow corner, on the extracted
# wires read here, gets a buffer by its pin, which then drives the net.
set sram_output_limit 0.064
set sram_output_share 0.9

proc net_capacitance {name} {
  sta::redirect_string_begin
  set failed [catch {report_net -corner slow -digits 5 $name} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_net $name: $message"
  }
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance in the report of net $name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$::sram_output_limit * $::sram_output_share}]
  set count 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [[$term getNet] getName]
      incr checked
      set load [net_capacitance $net]
      if {$load <= $limit} {
        continue
      }
      lassign [$term getAvgXY] ok x y
      # Beside the macro's edge that holds the pin
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 3 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 3 * $dbu}]
      }
      puts [format "ECO macro output %s/%s: %.1f fF" [$inst getName] [[$term getMTerm] getName] [expr {1000 * $load}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_out_buf_$count -net_name sram_out_buf_${count}_net
      incr count
    }
  }
  if {!$checked} {
    error "no macro outputs found"
  }
  puts "ECO macro outputs: $checked read, $count buffered"
}

# DELAY CELLS AT MACRO INPUTS
# Hold repair in the route stage puts a delay cell halfway along the wire
# that it delays. In run lane-32 sg13g2_dlygate4sd3_1 hold21920 drove
# u_model_sram1's A_DIN[25] over 224 um, 0.63 ns against the macro's
# 0.60 ns, and repair_design left it. A delay cell that alone drives a macro
# input over its slew limit is moved beside the pin, so that the stronger
# driver before it takes the long wire.
proc move_delay_cells_to_macro_pins {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $::build_dir/reports/5_eco.drv_before.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set moved 0
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || ![$term isInputSignal]} {
      continue
    }
    set terms [[$term getNet] getITerms]
    if {[llength $terms] != 2} {
      continue
    }
    set driver ""
    foreach other $terms {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$term getAvgXY] ok x y
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - 3 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 3 * $dbu}]
    }
    $driver setLocation $x $y
    puts "ECO delay cell [$driver getName] moved beside $inst_name/$pin_name"
    incr moved
  }
  puts "ECO delay cells moved to macro inputs: $moved"
}

proc eco_edits {} {
  buffer_macro_outputs
  move_delay_cells_to_macro_pins
}

eco_stage 5_route
