# Trees and buffers that only the test modes need, planned before routing
# by the tree stage and the place stage

# CLOCK FANOUT
# The tree builder gave tck's root buffer 16 loads against the kit's
# fanout limit of 8 (run top-19), so a clone beside it takes half of them.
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
  puts "Clock buffers split: $clones"
}

# SCAN OUTPUTS OF THE LANES
# Each lane's scan_out is driven from the lane's end lockup latch, which
# passes data on the falling edge, so the path to the next element has half
# a period. Lane 0 hands the chains to the top's segments from its east
# edge; chain 0's segment lies in the ingress strip, 2.6 mm west, and the
# first buffer on that net stood 0.9 mm from the pin: the latch drove
# 161 fF at a slew of 1.0 ns, and the path missed by 0.097 ns (run top-23).
# Lanes 1 to 3 hand theirs to the next lane's scan_in across a channel:
# flat timing with both levels' wires read as one (run top-25) had the
# lane's small output buffer driving 259 fF at a slew of 1.6 ns, and these
# paths missed by 1.03 ns in the modes that time them at 115 MHz, which the
# lane's view did not show. A buffer by every lane's scan_out pin takes the
# wire off the lane's output.
proc buffer_lane_scan_outputs {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach lane $::lane_insts {
    set found 0
    foreach term [[$block findInst $lane] getITerms] {
      if {![string match scan_out* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$term getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
      if {![llength $loads]} {
        error "$lane/[[$term getMTerm] getName] drives nothing"
      }
      lassign [$term getAvgXY] ok x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {$x / double($dbu) + 4.0}] [expr {$y / double($dbu)}]] \
        -buffer_name lane_scan_out_buffer_$count -net_name lane_scan_out_buffer_${count}_net
      incr count
      incr found
    }
    if {$found != 32} {
      error "$lane: $found scan outputs buffered, 32 expected"
    }
  }
  puts "Buffers on the lanes' scan outputs: $count"
}

# TEST RESET TREE
# trst_n runs from a port on the south edge to the TAP's 58 flops in the
# spine's north end, 2.6 mm away. The tck crossing's flops are reset by
# rst_n, released on tck, so that a TAP reset keeps MBIST_STATUS. Left to repair, it got
# single-strength buffers on that wire, and recovery at tdo_en, clocked by
# tck's falling edge, kept +0.583 ns (run top-35). The tree is planned
# instead: repeaters from the pin, then a root, a middle level and leaf
# buffers over groups of at most eight flops, the kit's fanout limit.
proc split_by_position {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread > $y_spread ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_position [lrange $sorted $half end] $limit]]
}

proc centre_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc tree_buffer {name master location input loads} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return $inst
}

proc plan_test_reset_tree {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [[$block findBTerm trst_n] getNet]
  if {[$block findInst trst_root] ne "NULL"} {
    error "trst_n already has a planned tree"
  }

  # Flops by position, behind the buffers that port buffering and the
  # timing-driven placer put on the net, which the tree replaces; diodes
  # stay on the port's net
  set flops {}
  set buffers {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      lassign [$term getAvgXY] ok x y
      lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $term]
    }
  }
  if {[llength $flops] < 50} {
    error "trst_n reaches [llength $flops] flops, expected the TAP's 58"
  }

  # Leaves, middle level and root, built from a net that the repeaters
  # later empty
  set root_net [odb::dbNet_create $block trst_trunk_end_net]
  set leaves {}
  set index 0
  foreach group [split_by_position $flops 8] {
    set leaf [tree_buffer trst_leaf_$index sg13g2_buf_2 [centre_of $group] $root_net \
      [lmap item $group {lindex $item 2}]]
    lassign [[$leaf findITerm A] getAvgXY] ok x y
    lappend leaves [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$leaf findITerm A]]
    incr index
  }
  set middles {}
  set index 0
  foreach group [split_by_position $leaves 8] {
    set middle [tree_buffer trst_middle_$index sg13g2_buf_4 [centre_of $group] $root_net \
      [lmap item $group {lindex $item 2}]]
    lappend middles [$middle findITerm A]
    incr index
  }
  set root_location [centre_of $flops]
  set root [tree_buffer trst_root sg13g2_buf_8 $root_location $root_net $middles]

  # Repeaters from the pin, about 0.7 mm apart
  set pin_box [[lindex [[$block findBTerm trst_n] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  lassign $root_location root_x root_y
  set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set count [expr {max(1, int(ceil($length / 700.0)))}]
  set load [$root findITerm A]
  for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
    set fraction [expr {double($step) / $count}]
    set x [expr {$pin_x + $fraction * ($root_x - $pin_x)}]
    set y [expr {max($pin_y + 10.0, $pin_y + $fraction * ($root_y - $pin_y))}]
    set repeater [tree_buffer trst_repeater_$step sg13g2_buf_8 [list $x $y] $port_net [list $load]]
    set load [$repeater findITerm A]
  }
  odb::dbNet_destroy $root_net
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  global_connect
  puts "trst_n tree: [llength $buffers] buffers replaced, [llength $flops] flops, [llength $leaves] leaves, [llength $middles] middle buffers, $count repeaters over [format %.0f $length] um"
}
