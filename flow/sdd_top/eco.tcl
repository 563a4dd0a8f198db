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
