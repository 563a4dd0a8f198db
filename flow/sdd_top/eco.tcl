source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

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

proc eco_edits {} {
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
      if {$latest - $arrival <= 0.05} {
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
}

# ECO MARGINS
# Small margins, since these are the wires that sign-off reads
set eco_setup_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10

eco_stage 5_route
