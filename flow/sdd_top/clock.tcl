source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] clock_measure.tcl]
source [file join [file dirname [info script]] test_trees.tcl]
stage_start 4_1_tree

# The tree is balanced with the slow corner alone. Timing is repaired with
# both corners in a session of its own (clock_repair.tcl).
read_kit slow $macro_cells [list $lane_lef] [dict create slow [dict get $lane_libs slow]]
read_db $build_dir/3_place.odb
read_sdc $sdc_file
kit_set_rc
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# HELPERS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Net names differ from every instance name: a SPEF reader takes a node
# such as NAME:1 for a pin of instance NAME.
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# PLAN
# The clock enters at mid-height on the west edge, in the channel between
# lanes 1 and 2. Three branches leave their root buffers there:
#   lanes: two trunks, north and south of the port, along the ingress strip
#          to a tap at the west end of each lane's south channel, and from
#          each tap along that channel to a driver under the lane's pin.
#          A hub under the pins, as first planned, sent three spokes across
#          lanes, and the global router took them round the lanes: 1.03 pF
#          on the hub, and lane 3's pin 3.7 ns later than placement had
#          estimated (run top-17);
#   west:  the ingress strip's registers, a tree of its own;
#   east:  along the same channel to the spine's west edge, where the
#          spine's tree starts.
# The register branches are delayed at their root until their registers'
# mean arrival meets that of the lanes' registers, so that port paths see
# the lanes' latency on both sides.
set clk_net [$block findNet clk]
set port [$block findBTerm clk]
if {$clk_net eq "NULL" || $port eq "NULL" || [$port getNet] ne $clk_net} {
  error "no clk port net"
}
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set lane_pins {}
foreach name $lane_insts {
  set term [[$block findInst $name] findITerm clk]
  lassign [$term getAvgXY] ok x y
  lappend lane_pins $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set lane_x [expr {[[[$block findInst [lindex $lane_insts 0]] getBBox] xMin] / double($dbu)}]
set spine_x [expr {[[[$block findInst [lindex $lane_insts 0]] getBBox] xMax] / double($dbu)}]
set middle_x [expr {[lindex [dict get $lane_pins [lindex $lane_insts 0]] 0] - 20.0}]

# Sinks on the port net, sorted by side
set west_sinks {}
set east_sinks {}
foreach term [$clk_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    $term disconnect
    continue
  }
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  if {$x < $lane_x} {
    lappend west_sinks $term
  } else {
    lappend east_sinks $term
  }
}
puts "CLOCK PLAN [llength $west_sinks] west sinks, [llength $east_sinks] east sinks, [llength $lane_insts] lanes"

# LANE BRANCH
# Each spoke runs about 1.3 mm along its channel from the tap to the
# driver. Driven from one end, a spoke took 1.1 to 1.5 ns on the extracted
# wires, and the lanes' flops came 5.278 ns after clk at the slow corner
# against the 5.1 ns target (run top-19). A repeater halfway along each
# spoke halves each segment's wire, whose delay goes with its length
# squared.
# The trunk is split at the port into a north and a south net, each with a
# root of its own. One trunk over the strip's whole height put the south
# lane's tap 1.7 mm from the root, and with lanes of 809 um the lanes' flops
# came 5.210 ns after clk at the slow corner (run top-53; 5.086 ns split,
# trial top-54).
set trunks [dict create]
foreach side {north south} root {clk_lane_root clk_lane_root_south} offset {0.0 -18.0} {
  dict set trunks $side [clock_net clk_lane_trunk_${side}_net]
  clock_buffer $root sg13g2_buf_16 8.0 [expr {$port_y + $offset}] $clk_net [dict get $trunks $side]
}
foreach name $lane_insts {
  lassign [dict get $lane_pins $name] x y
  set trunk [dict get $trunks [expr {$y > $port_y ? "north" : "south"}]]
  set tap_x [expr {$lane_x - 12.0}]
  set driver_x [expr {$x - 10.0}]
  set spoke [clock_net clk_${name}_spoke_net]
  clock_buffer clk_${name}_tap sg13g2_buf_16 $tap_x [expr {$y - 12.0}] $trunk $spoke
  set far [clock_net clk_${name}_spoke_far_net]
  clock_buffer clk_${name}_repeater sg13g2_buf_16 [expr {($tap_x + $driver_x) / 2.0}] [expr {$y - 12.0}] $spoke $far
  set net [clock_net clk_${name}_net]
  clock_buffer clk_${name}_driver sg13g2_buf_8 $driver_x [expr {$y - 12.0}] $far $net
  [[$block findInst $name] findITerm clk] connect $net
}

# LANE RESETS
# The lanes' rst_n pins sit on their south edges beside clk. Placement
# repair left lane 3's reset buffer on the far side of the lane, and global
# routing then crossed the lane on Metal2, where its abstract leaves no room
# (301 overflows in a trial). The reset takes the clock's path instead: a
# trunk down the strip, a tap at the west end of each lane's south channel
# and a driver under the pin, all kept from repair.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set reset_net [$block findNet rst_core_n]
if {$reset_net eq "NULL"} {
  error "no rst_core_n net"
}
set reset_trunk [odb::dbNet_create $block rst_lane_trunk_net]
clock_buffer rst_lane_root sg13g2_buf_8 8.0 [expr {$port_y - 14.0}] $reset_net $reset_trunk
set reset_nets [list rst_lane_trunk_net]
foreach name $lane_insts {
  set term [[$block findInst $name] findITerm rst_n]
  lassign [$term getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set old [$term getNet]
  $term disconnect
  drop_unloaded $old
  set spoke [odb::dbNet_create $block rst_${name}_spoke_net]
  clock_buffer rst_${name}_tap sg13g2_buf_8 [expr {$lane_x - 24.0}] [expr {$y - 20.0}] $reset_trunk $spoke
  set net [odb::dbNet_create $block rst_${name}_net]
  clock_buffer rst_${name}_driver sg13g2_buf_4 [expr {$x - 12.0}] [expr {$y - 20.0}] $spoke $net
  $term connect $net
  lappend reset_nets rst_${name}_spoke_net rst_${name}_net
}
set_dont_touch [get_nets $reset_nets]
puts "CLOCK lane resets from the strip: [llength $reset_nets] nets kept from repair"

# REGISTER BRANCHES
# The clock gates of each side hang on a tree of their own, which starts
# beside that side's register root. Hung from the register tree's leaves,
# as the builder does, every gated register came about a gate and a tree
# later than the free ones: the stream inputs' skid registers 1 ns after the
# registers' mean, which cost hold there and port skew (run top-18).
proc split_gates {terms} {
  set gates {}
  set registers {}
  foreach term $terms {
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $term
    } else {
      lappend registers $term
    }
  }
  return [list $gates $registers]
}

proc hang {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

lassign [split_gates $west_sinks] west_gates west_registers
lassign [split_gates $east_sinks] east_gates east_registers
set west_net [clock_net clk_west_net]
clock_buffer clk_west_root sg13g2_buf_8 8.0 [expr {$port_y + 6.0}] $clk_net $west_net
hang $west_registers $west_net
set west_gates_net [clock_net clk_west_gates_net]
clock_buffer clk_west_gates_root sg13g2_buf_8 8.0 [expr {$port_y + 12.0}] $clk_net $west_gates_net
hang $west_gates $west_gates_net

set east_feed [clock_net clk_east_feed_net]
clock_buffer clk_east_feed sg13g2_buf_16 8.0 [expr {$port_y - 6.0}] $clk_net $east_feed
set east_middle [clock_net clk_east_middle_net]
clock_buffer clk_east_middle sg13g2_buf_16 [expr {$middle_x - 20.0}] [expr {$port_y - 6.0}] $east_feed $east_middle
set east_net [clock_net clk_east_net]
clock_buffer clk_east_root sg13g2_buf_16 [expr {$spine_x + 4.0}] $port_y $east_middle $east_net
hang $east_registers $east_net
set east_gates_net [clock_net clk_east_gates_net]
clock_buffer clk_east_gates_root sg13g2_buf_16 [expr {$spine_x + 4.0}] [expr {$port_y + 6.0}] $east_middle $east_gates_net
hang $east_gates $east_gates_net
puts "CLOCK PLAN gates on their own trees: [llength $west_gates] west, [llength $east_gates] east"
global_connect
detailed_placement
estimate_parasitics -placement

# ISOLATED CHANNEL NETS
# The trunk, feeds and spokes run along the strip and the channels, and the
# layer capacitance that estimates them is a fit over all routed nets, 41%
# of whose capacitance couples to neighbours (run top-44). Routed, the
# spokes of lanes 0, 2 and 3 had no neighbour and carried 0.47 of their
# estimate, lane 1's had one and carried 0.82 to 0.86, and the lanes' pins
# came 0.05 to 0.18 ns before the tree stage's estimate (design review P55).
# These nets route on a rule that keeps two free tracks to either side, so
# that each is alone, and the balance reads each at the share of its
# estimate that it carried so routed in trial top-45 (extracted at the
# slow corner against the tree stage's estimate): the spokes 0.46 to 0.52,
# the east feed 0.57 (from the strip into the channel), the east middle
# 0.47 and the lane trunk 0.77 (down the strip, under its crossing wires).
# The rule is kept through routing.
set isolated_spacing 1.17   ;# 0.21 um, the layers' spacing, and two 0.48 um tracks
set isolated_cap_share {clk_lane_trunk_north_net 0.77 clk_lane_trunk_south_net 0.77 clk_east_feed_net 0.57
  clk_east_middle_net 0.47}
foreach name $lane_insts {
  dict set isolated_cap_share clk_${name}_spoke_net 0.48
  dict set isolated_cap_share clk_${name}_spoke_far_net 0.48
}
create_ndr -name clk_isolated -spacing [list Metal2:Metal5 $isolated_spacing]
foreach name [dict keys $isolated_cap_share] {
  assign_ndr -ndr clk_isolated -net $name
}
puts "CLOCK isolated channel nets on rule clk_isolated: [dict size $isolated_cap_share]"

# The global-route estimate written as SPEF, each isolated net's
# capacitance scaled by its share (and each net of CAPS held to that wire
# capacitance at most), and read back whole: read alone, a SPEF of the
# isolated nets left every other net without its wire.
proc isolated_spef {full out shares {caps {}}} {
  set channel [open $full]
  set text [read $channel]
  close $channel
  set pieces {}
  set factors $shares
  dict for {name cap} $caps {
    set start [string first "\n*D_NET $name " $text]
    if {$start < 0} {
      error "$full has no net $name"
    }
    set total [lindex [regexp -inline {^\S+\s+\S+\s+(\S+)} [string range $text [expr {$start + 1}] [expr {$start + 400}]]] 1]
    if {$total > $cap} {
      dict set factors $name [expr {$cap / $total}]
    }
  }
  dict for {name share} $factors {
    set start [string first "\n*D_NET $name " $text]
    if {$start < 0} {
      error "$full has no net $name"
    }
    incr start
    set end [string first "\n*END" $text $start]
    if {$end < 0} {
      error "$full: net $name has no end"
    }
    set end [expr {$end + 4}]
    set section ""
    set lines {}
    foreach line [split [string range $text $start $end] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "*D_NET"} {
        set line "*D_NET $name [expr {[lindex $words 2] * $share}]"
      } elseif {[string index [lindex $words 0] 0] eq "*"} {
        set section [lindex $words 0]
      } elseif {$section eq "*CAP" && [llength $words] >= 3} {
        set line "[join [lrange $words 0 end-1]] [expr {[lindex $words end] * $share}]"
      }
      lappend lines $line
    }
    lappend pieces [list $start $end [join $lines "\n"]]
  }
  set result ""
  set at 0
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece start end block
    append result [string range $text $at [expr {$start - 1}]] $block
    set at [expr {$end + 1}]
  }
  append result [string range $text $at end]
  set channel [open $out w]
  puts -nonewline $channel $result
  close $channel
}

# The balance's own delay and buffer cells sit side by side, and a net
# between two of them often lies within one global-routing cell, where the
# estimate gives it a cell's length of wire. The 40 such nets of trial
# top-46 read 0.111 pF estimated and 0.052 pF routed, and the chain at the
# east branch's root, a delay cell and eight buffers, came 0.124 ns early
# once routed, so that the east branches' means came 0.14 and 0.18 ns
# before the estimate. Each of these nets is read at most at its pins'
# half perimeter times 1.5 for the router's detours at Metal2's fitted
# capacitance, the short-net reading that the ECO's buffer sizing uses.
proc delay_chain_caps {} {
  global kit_layer_cap kit_cap_scale dbu block
  set per_um [expr {1.5 * [dict get $kit_layer_cap Metal2] * [dict get $kit_cap_scale slow]}]
  set caps {}
  foreach net [$block getNets] {
    if {![string match clk_delay_* [$net getName]] || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$net getTermBBox]
    set half [expr {([$box dx] + [$box dy]) / double($dbu)}]
    dict set caps [$net getName] [expr {$half * $per_um}]
  }
  return $caps
}

proc estimate_clock_wires {} {
  set full $::build_dir/4_1_tree.estimate.spef
  set patched $::build_dir/4_1_tree.isolated.spef
  estimate_parasitics -global_routing -spef_file $full
  isolated_spef $full $patched $::isolated_cap_share [delay_chain_caps]
  read_spef $patched
}

# REGISTER TREES
# Listed nets only: the trunk buffers above stay as placed. The clock gates'
# outputs are listed as well, or their registers get no tree.
set tree_nets [list clk_west_net clk_east_net]
foreach {name gates} [list clk_west_gates_net $west_gates clk_east_gates_net $east_gates] {
  if {[llength $gates]} {
    lappend tree_nets $name
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tck_net [[$block findBTerm tck] getNet]
lappend tree_nets [$tck_net getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -obstruction_aware -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# TEST TREES
split_clock_fanout
buffer_lane_scan_outputs
detailed_placement

# ROUTED ESTIMATES
# The balance below reads wires on the layers that the global router gives
# them, at each layer's resistance and capacitance. Estimated from placement
# at the kit's one clock resistance (2.49 ohm/um), the lane trunk's 1.2 mm
# on Metal4 (0.63 ohm/um) and the spokes on Metal3 (1.54 ohm/um) read up to
# 0.7 ns late, and the lanes' pins came 0.54 ns apart once routed (run
# top-37).
set_route_adjustments
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build_dir/reports/4_1_tree.congestion.rpt
estimate_clock_wires

proc settle_edits {} {
  detailed_placement
  global_route -end_incremental
  estimate_clock_wires
}

# BALANCE
# First the lanes' pins among themselves, by buffers ahead of the early
# lanes' drivers. Then the three branches, by delay cells and buffers at the
# root of whichever is early, until the mean arrivals at the lanes' registers
# (pin arrival and the view's mean internal latency), the ingress strip's
# and the spine's registers agree within a buffer's step.
set latency [lane_latency [dict get $lane_libs slow]]
set delay_count 0

proc add_delay {cell pin x y} {
  global delay_count
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clk_delay_$delay_count -net_name clk_delay_${delay_count}_net
  incr delay_count
}

proc inst_location {name} {
  lassign [[$::block findInst $name] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

for {set round 0} {$round < 20} {incr round} {
  set arrivals [lane_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "CLOCK lane pins, round $round: [dict map {name value} $arrivals {format %.3f $value}]"

  # A buffer adds about 0.1 ns, so one goes in only where it cannot take
  # the pin more than 0.03 ns past the latest: with a threshold of half a
  # step the pins leapfrogged, and twenty rounds raised all four by 0.5 ns
  # (trial top-21a)
  set early [dict keys [dict filter $arrivals script {name arrival} {expr {$latest - $arrival > 0.07}}]]
  if {![llength $early]} {
    break
  }
  # Between the driver and the pin, so that the isolated far spoke keeps
  # its wires: rerouted incrementally on its rule, it stopped global
  # routing with congestion (GRT-0116) in a trial. The pin takes 117.7 fF,
  # so the step is the driver's own cell: a small buffer there added up to
  # 0.29 ns a step (run top-26).
  global_route -start_incremental
  foreach name $early {
    lassign [inst_location clk_${name}_driver] x y
    add_delay sg13g2_buf_8 $name/clk [expr {$x + 6.0}] $y
  }
  settle_edits
}

set branch_pins [dict create lanes {clk_lane_root/A clk_lane_root_south/A} west clk_west_root/A \
  east clk_east_root/A west_gates clk_west_gates_root/A east_gates clk_east_gates_root/A]
# The target is the latest branch before any edit, held for every round.
# Taken afresh in each round, a buffer that overshot it by up to 0.05 ns
# raised it for the others, and the branches climbed together by 1.7 ns in
# 60 rounds (run top-55).
set target ""
set balanced 0
for {set round 0} {$round < 60} {incr round} {
  set means [branch_means $latency]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "CLOCK branches, round $round: [dict map {branch value} $means {format %.3f $value}]"
  set edits {}
  dict for {branch pins} $branch_pins {
    if {![dict exists $means $branch]} {
      continue
    }
    set gap [expr {$target - [dict get $means $branch]}]
    foreach pin $pins {
      if {$gap > 1.0} {
        lappend edits sg13g2_dlygate4sd3_1 $pin
      } elseif {$gap > 0.08} {
        lappend edits sg13g2_buf_4 $pin
      }
    }
  }
  if {![llength $edits]} {
    set balanced 1
    break
  }
  global_route -start_incremental
  foreach {cell pin} $edits {
    lassign [inst_location [file dirname $pin]] x y
    add_delay $cell $pin [expr {$x + 4.0}] $y
  }
  settle_edits
}
if {!$balanced} {
  error "the clock branches are not within 0.08 ns of [format %.3f $target] ns after 60 rounds"
}
puts "CLOCK balanced with $delay_count delay cells and buffers, target [format %.3f $target] ns"

# PORT REGISTERS
source [file join [file dirname [info script]] port_skew.tcl]
global_route -start_incremental
trim_port_registers CLOCK {
  settle_edits
  global_route -start_incremental
}
settle_edits

# The figures that the routed database is held to (runs/table.csv)
puts "CLOCK estimate, lane pins: [dict map {name value} [lane_pin_arrivals] {format %.3f $value}]"
puts "CLOCK estimate, branches: [dict map {branch value} [branch_means $latency] {format %.3f $value}]"

report_clock_latency -include_internal_latency > $build_dir/reports/4_1_tree.latency.rpt
report_clock_skew -setup > $build_dir/reports/4_1_tree.skew.rpt
stage_save
