source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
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

# Arrival of the clock's rising edge at a pin, the latest or earliest path
proc clock_arrival {pin_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at $pin_name"
  }
  return [expr {1e9 * [tcl::mathfunc::$side {*}$found]}]
}

# The lane's own insertion delay, earliest and latest, from its timing view
proc lane_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no ${kind}_clock_tree_path"
    }
    set latency($kind) $value
  }
  return [list $latency(min) $latency(max)]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PLAN
# The clock enters at mid-height on the west edge, in the channel between
# lanes 1 and 2. Three branches leave a root buffer there:
#   lanes: a trunk along the ingress strip to a tap at the west end of each
#          lane's south channel, and from each tap along that channel to a
#          driver under the lane's pin. A hub under the pins, as first
#          planned, sent three spokes across lanes, and the global router
#          took them round the lanes: 1.03 pF on the hub, and lane 3's pin
#          3.7 ns later than placement had estimated (run top-17);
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
set trunk [clock_net clk_lane_trunk_net]
clock_buffer clk_lane_root sg13g2_buf_16 8.0 $port_y $clk_net $trunk
foreach name $lane_insts {
  lassign [dict get $lane_pins $name] x y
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
detailed_placement
estimate_parasitics -placement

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

proc lane_pin_arrivals {} {
  sta::worst_slack -max
  set found {}
  foreach name $::lane_insts {
    dict set found $name [clock_arrival $name/clk max]
  }
  return $found
}

# The branch root that a clock net hangs from, through buffers and gates
set branch_roots {clk_west_root west clk_east_root east clk_west_gates_root west_gates clk_east_gates_root east_gates}
set branch_of_net [dict create]
proc branch_of {net} {
  global branch_of_net branch_roots
  set name [$net getName]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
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
        set branch [branch_of [$input getNet]]
      }
    }
  }
  dict set branch_of_net $name $branch
  return $branch
}

# Latest clock arrival at each top register, sorted by branch
proc register_arrivals {} {
  global branch_of_net
  sta::worst_slack -max
  set branch_of_net [dict create]
  set found [dict create]
  foreach branch [dict values $::branch_roots] {
    dict set found $branch {}
  }
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    set branch [branch_of [$term getNet]]
    if {$branch eq ""} {
      continue
    }
    dict lappend found $branch [clock_arrival [get_full_name $pin] max]
  }
  return [dict filter $found script {branch values} {expr {[llength $values] > 0}}]
}

proc inst_location {name} {
  lassign [[$::block findInst $name] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

for {set round 0} {$round < 20} {incr round} {
  set arrivals [lane_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "CLOCK lane pins, round $round: [dict map {name value} $arrivals {format %.3f $value}]"
  set added 0
  # A buffer adds about 0.1 ns, so one goes in only where it cannot take
  # the pin more than 0.03 ns past the latest: with a threshold of half a
  # step the pins leapfrogged, and twenty rounds raised all four by 0.5 ns
  # (trial top-21a)
  dict for {name arrival} $arrivals {
    if {$latest - $arrival > 0.07} {
      lassign [inst_location clk_${name}_driver] x y
      add_delay sg13g2_buf_2 clk_${name}_driver/A [expr {$x - 6.0}] $y
      incr added
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set branch_pins [dict create lanes clk_lane_root/A west clk_west_root/A east clk_east_root/A \
  west_gates clk_west_gates_root/A east_gates clk_east_gates_root/A]
for {set round 0} {$round < 60} {incr round} {
  set means [register_arrivals]
  dict set means lanes [lmap value [dict values [lane_pin_arrivals]] {expr {$value + [mean $latency]}}]
  set means [dict map {branch values} $means {mean $values}]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts "CLOCK branches, round $round: [dict map {branch value} $means {format %.3f $value}]"
  set added 0
  dict for {branch pin} $branch_pins {
    if {![dict exists $means $branch]} {
      continue
    }
    set gap [expr {$target - [dict get $means $branch]}]
    if {$gap > 1.0} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$gap > 0.08} {
      set cell sg13g2_buf_4
    } else {
      continue
    }
    lassign [inst_location [file dirname $pin]] x y
    add_delay $cell $pin [expr {$x + 4.0}] $y
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "CLOCK balanced with $delay_count delay cells and buffers"

# PORT REGISTERS
source [file join [file dirname [info script]] port_skew.tcl]
trim_port_registers CLOCK {
  detailed_placement
  estimate_parasitics -placement
}

report_clock_latency -include_internal_latency > $build_dir/reports/4_1_tree.latency.rpt
report_clock_skew -setup > $build_dir/reports/4_1_tree.skew.rpt
stage_save
