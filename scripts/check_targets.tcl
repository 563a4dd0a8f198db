set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/spares.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Database of the level's latest stage that make has finished
proc latest_stage {folder stages} {
  foreach stage $stages {
    if {[file exists $folder/$stage.odb] && [file exists $folder/$stage.hash]} {
      return $folder/$stage.odb
    }
  }
  return $folder/final.odb
}

# A final netlist or SPEF goes with the final database only
proc final_file {database file} {
  if {[file tail $database] eq "final.odb"} {
    return $file
  }
  return ""
}

# SETTINGS
# Paths count from the project's root. In a SPEF path, {corner} stands for the
# session's corner. Without a SPEF the parasitics are estimated from the
# placement, and without a netlist it is written from the database.
set lane_db [setting TARGETS_LANE_DB [latest_stage build/sdd_lane {final 5_route 5_groute 4_clock}]]
set top_db [setting TARGETS_TOP_DB [latest_stage build/sdd_top {final 5_route 5_groute 4_clock 4_1_tree 3_place}]]
set lane_netlist [setting TARGETS_LANE_NETLIST [final_file $lane_db build/sdd_lane/final.v]]
set top_netlist [setting TARGETS_TOP_NETLIST [final_file $top_db build/sdd_top/final.v]]
set lane_spef [setting TARGETS_LANE_SPEF [final_file $lane_db build/sdd_lane/final_{corner}.spef]]
set top_spef [setting TARGETS_TOP_SPEF [final_file $top_db build/sdd_top/final_{corner}.spef]]
set lane_view_lib [setting TARGETS_LANE_LIB build/sdd_lane/views/sdd_lane_slow.lib]
set work [setting TARGETS_WORK build/gate/targets]
set corners {slow fast}
set session_seconds 1800
set lane_insts {u_lane0 u_lane1 u_lane2 u_lane3}
set scan_chains 32

# LIMITS
set insertion_limit [setting TARGETS_INSERTION_NS 5.1]
set skew_limit [setting TARGETS_SKEW_NS 0.8]
set hold_share_limit [setting TARGETS_HOLD_SHARE 0.10]
set lane_utilization [setting TARGETS_LANE_UTILIZATION 0.52]
set utilization_tolerance [setting TARGETS_UTILIZATION_TOLERANCE 0.03]   ;# the floorplan check's band
set channel_limit [setting TARGETS_CHANNEL_UM 30.0]
set die_margin [setting TARGETS_MARGIN_UM 40.0]
set ingress_width [setting TARGETS_INGRESS_UM 160.0]   ;# widened for global-route overflow, run top-17
set spine_width [setting TARGETS_SPINE_UM 460.0]       ;# widened for global-route overflow, run top-11
set edge_tolerance [setting TARGETS_EDGE_TOLERANCE_UM 0.48]   ;# one track, the die is snapped to it
set chain_spread_limit [setting TARGETS_CHAIN_SPREAD 0.05]
set spare_group_minimum [dict create lane [setting TARGETS_LANE_SPARE_GROUPS 40] top [setting TARGETS_TOP_SPARE_GROUPS 35]]
set spare_distance_limit [dict create lane [setting TARGETS_LANE_SPARE_UM 300.0] top [setting TARGETS_TOP_SPARE_UM 375.0]]

# Register names of the synchronisers' first stages (sdd_sync2 and sdd_reset_sync)
set first_stage_pattern {_sync\.(meta|stage1)(\$|_reg|$)}

# LEVEL SESSION
# One level's database: areas, rows, the lanes' places, the chain pieces, its
# netlist and, where no SPEF is given, the estimated parasitics.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The net ahead of any repair and hold buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind item
    if {$kind ne "pin" || ![string match sg13g2_buf_* [[[$item getInst] getMaster] getName]]
        && ![string match sg13g2_dlygate* [[[$item getInst] getMaster] getName]]} {
      return $net
    }
    set net [input_net [$item getInst] A]
  }
  return $net
}

# A scan enable may pass through repair and hold buffers on its way from the port
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind item
    if {$kind eq "port"} {
      return [expr {$item eq "scan_en"}]
    }
    if {$kind ne "pin" || ![string match sg13g2_buf_* [[[$item getInst] getMaster] getName]]
        && ![string match sg13g2_dlygate* [[[$item getInst] getMaster] getName]]} {
      return 0
    }
    set net [input_net [$item getInst] A]
  }
  return 0
}

# Follows a chain backwards from a net to a scan_in port or a lane's scan_out
# pin. Returns {start flops lockups last_element first_stages loose_enables
# problem}, where last_element is the kind of the element nearest the end.
proc trace_piece {net} {
  set start ""
  set flops 0
  set lockups 0
  set last ""
  set first_stages {}
  set loose 0
  set downstream ""
  set problem "no scan_in within 100000 steps"
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      set problem "an open scan input"
      break
    }
    set found [driver_of $net]
    if {![llength $found]} {
      set problem "net [$net getName] has no driver"
      break
    }
    lassign $found kind item
    if {$kind eq "port"} {
      set start $item
      set problem [expr {[regexp {^scan_in\[\d+\]$} $item] ? "" : "reaches port $item"}]
      break
    }
    set inst [$item getInst]
    set master [[$inst getMaster] getName]
    set pin [[$item getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set start [$inst getName]/$pin
      set problem [expr {[regexp {^scan_out\[\d+\]$} $pin] ? "" : "reaches [$inst getName] $pin"}]
      break
    }
    switch -glob -- $master {
      sg13g2_sdf* {
        incr flops
        if {$last eq ""} {
          set last flop
        }
        # A first stage may only shift into its own second stage, which
        # then keeps the synchroniser's pair together on the chain.
        # Synthesis may name the second stage after its output net, so it
        # is found by its data input, through any hold buffers.
        if {[regexp $::first_stage_pattern [$inst getName]]} {
          set own_second 0
          if {$downstream ne "" && [string match sg13g2_sdf* [[$downstream getMaster] getName]]} {
            set own_second [expr {[source_net [input_net $downstream D]] eq [[$inst findITerm Q] getNet]}]
          }
          if {!$own_second} {
            lappend first_stages [$inst getName]
          }
        }
        set downstream $inst
        if {![from_scan_enable [input_net $inst SCE]]} {
          incr loose
        }
        set net [input_net $inst SCD]
      }
      sg13g2_dll* {
        incr lockups
        if {$last eq ""} {
          set last lockup
        }
        set downstream $inst
        set net [input_net $inst D]
      }
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* {
        set net [input_net $inst A]
      }
      default {
        set problem "reaches $master [$inst getName]"
        break
      }
    }
  }
  return [list $start $flops $lockups $last $first_stages $loose $problem]
}

proc level_session {level} {
  global work
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # AREAS
  # Hold repair names its cells hold1, hold2 and so on.
  set hold_area 0.0
  set hold_count 0
  set removable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr hold_count
    }
    if {[$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
      lappend removable [$master getName]
    }
  }
  puts [format "FIGURE %s cell_area %.1f" $level [std_cell_area]]
  puts [format "FIGURE %s row_area %.1f" $level [row_area]]
  puts [format "FIGURE %s hold_area %.1f" $level $hold_area]
  puts [format "FIGURE %s hold_count %d" $level $hold_count]

  # PLACES
  set die [$block getDieArea]
  puts [format "FIGURE %s die %.3f %.3f %.3f %.3f" $level [expr {[$die xMin] / double($dbu)}] \
          [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sdd_lane"} {
      set box [$inst getBBox]
      puts [format "FIGURE %s place_%s %.3f %.3f %.3f %.3f" $level [$inst getName] [expr {[$box xMin] / double($dbu)}] \
              [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  # CHAIN PIECES
  # Each piece ends at a scan_out port or at a lane's scan_in pin.
  set ends {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend ends [$bterm getName] [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sdd_lane"} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend ends [$inst getName]/$pin [$iterm getNet]
        }
      }
    }
  }
  foreach {end net} $ends {
    if {$net eq "NULL"} {
      puts "PIECE $level [list $end {} 0 0 {} {} 0 {an open end}]"
    } else {
      puts "PIECE $level [list $end {*}[trace_piece $net]]"
    }
  }

  # SPARE CELLS
  # A group is whole when it has every cell of the mix and each of their
  # inputs is on the net of its own tie cell.
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_[a-z]+_\d+$} [$inst getName] -> index]} {
      dict lappend groups $index $inst
    }
  }
  set incomplete {}
  set middles {}
  dict for {index insts} $groups {
    set whole [expr {[llength $insts] == [llength [spare_cells_of_group $index]]}]
    foreach {kind master count} $::spare_mix {
      for {set n 0} {$n < $count} {incr n} {
        set inst [$block findInst spare_${index}_${kind}_$n]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
          set whole 0
        }
      }
    }
    # The group's tie cell, and a second one where the top's ECO split a
    # tie net that extraction read in pieces (design review P51)
    set lows {}
    foreach tie_name [list spare_${index}_tie_0 spare_${index}_tie_0_split] {
      set tie [$block findInst $tie_name]
      if {$tie ne "NULL"} {
        lappend lows [[$tie findITerm L_LO] getNet]
      }
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni $lows} {
          set whole 0
        }
      }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {!$whole} {
      lappend incomplete $index
    }
    lappend middles [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  set farthest 0.0
  set farthest_cell none
  if {[llength $middles]} {
    foreach inst [$block getInsts] {
      if {![spare_logic_cell $inst]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest ""
      foreach middle $middles {
        set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
      }
    }
  }
  puts "FIGURE $level spare_groups [dict size $groups]"
  puts "FIGURE $level spare_incomplete [lsort -integer $incomplete]"
  puts [format "FIGURE %s spare_distance %.1f" $level [expr {[llength $middles] ? $farthest / $dbu : -1}]]
  puts "FIGURE $level spare_farthest $farthest_cell"

  # NETLIST AND PARASITICS
  # sta reads a SPEF node such as clk_east_feed:0 as a pin of the instance of
  # that name and drops the net's wires, so a net named like an instance is
  # renamed in the copy when both files are written here.
  if {$::env(TARGETS_WRITE_NETLIST) && $::env(TARGETS_ESTIMATE)} {
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$block findInst $name] ne "NULL" && ![llength [$net getBTerms]]} {
        set other 0
        while {[$block findNet ${name}_net$other] ne "NULL"} {
          incr other
        }
        $net rename ${name}_net$other
        puts "RENAMED $level $name ${name}_net$other"
      }
    }
  }
  if {$::env(TARGETS_WRITE_NETLIST)} {
    write_verilog -remove_cells [lsort -unique $removable] $work/$level.v
  }

  # Nets of an ideal clock get no estimate, so the clocks are propagated first.
  if {$::env(TARGETS_ESTIMATE)} {
    source $::kit_platform/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement -spef_file $work/$level.spef
  }
}

if {[info exists ::env(TARGETS_SESSION)] && [lindex $::env(TARGETS_SESSION) 0] eq "level"} {
  set level [lindex $::env(TARGETS_SESSION) 1]
  read_liberty [kit_cell_lib slow]
  foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty [kit_macro_file $cell lib slow]
  }
  if {$level eq "top"} {
    read_liberty $work/sdd_lane_slow.lib
  }
  read_db $work/$level.odb
  read_sdc constraints/sdd_$level/func.sdc
  level_session $level
  exit 0
}

# CLOCK SESSION
# Both levels linked flat, one corner. The latest arrival of clk's rising
# edge at a clock pin, counted from the port.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ } [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [expr {1e9 * [tcl::mathfunc::max {*}$found]}]
}

proc spread {name values} {
  if {![llength $values]} {
    error "no clock arrival at any $name"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "FIGURE %s count %d" $name [llength $values]]
  puts [format "FIGURE %s min %.4f" $name $low]
  puts [format "FIGURE %s max %.4f" $name $high]
  puts [format "FIGURE %s mean %.4f" $name $mean]
}

if {[info exists ::env(TARGETS_SESSION)] && [lindex $::env(TARGETS_SESSION) 0] eq "clock"} {
  set corner [lindex $::env(TARGETS_SESSION) 1]
  read_liberty [kit_cell_lib $corner]
  foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty [kit_macro_file $cell lib $corner]
  }
  read_verilog $work/lane.v
  read_verilog $work/top.v
  link_design sdd_top

  set lanes [get_cells -filter "ref_name == sdd_lane" *]
  if {[llength $lanes] != [llength $lane_insts]} {
    error "[llength $lanes] instances of sdd_lane in the top's netlist"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is not linked to the lane's netlist"
    }
  }

  # PARASITICS
  # With both levels extracted, the session reads the SPEF of the flat
  # design that joins each net crossing a lane's edge (scripts/merge_spef.py):
  # read one after the other, the files annotate one side of such a net
  # each, and the timer keeps one, which took the 76 fF of wire between each
  # lane's clk pin and its first clock buffer off the lanes' clocks (0.34 ns
  # early at the slow corner, run top-26). The SDC sets port loads, and a
  # load set after read_spef is timed wrongly until the SPEF is read again,
  # so the SPEF is read once more after it.
  set merged [string map [list "{corner}" $corner] $::env(TARGETS_MERGED_PARASITICS)]
  set lane_parasitics [string map [list "{corner}" $corner] $::env(TARGETS_LANE_PARASITICS)]
  set top_parasitics [string map [list "{corner}" $corner] $::env(TARGETS_TOP_PARASITICS)]
  if {$merged ne ""} {
    read_spef $merged
  } else {
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $lane_parasitics
    }
    read_spef $top_parasitics
  }
  set ::clock_tree_built 1
  read_sdc constraints/sdd_top/func.sdc
  set_propagated_clock [all_clocks]
  read_spef [expr {$merged ne "" ? $merged : $top_parasitics}]
  report_parasitic_annotation
  sta::worst_slack_cmd max

  # ARRIVALS
  # The requirements bound the lane flops' insertion delay and skew. The
  # timer counts the SRAMs' A_CLK pins among its registers, so those are
  # left out of the flops and given as a figure of their own.
  set lane_arrivals {}
  set top_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "no arrival of clk at $name"
    }
    if {[regexp {^u_lane\d+/} $name]} {
      lappend lane_arrivals $arrival
    } else {
      lappend top_arrivals $arrival
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    set pin [get_pins [get_full_name $cell]/A_CLK]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "no arrival of clk at [get_full_name $pin]"
    }
    lappend macro_arrivals $arrival
  }
  spread lane_flops $lane_arrivals
  spread top_flops $top_arrivals
  spread macros $macro_arrivals
  exit 0
}

# RESULTS
set started [clock seconds]
set failures {}
set lines {}

proc judge {name passed detail} {
  global failures lines
  lappend lines [format "%-4s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
  }
}

proc note {name detail} {
  lappend ::lines [format "%-4s  %-30s %s" "" $name $detail]
}

proc finish {} {
  global failures lines started
  foreach line $lines {
    puts $line
  }
  puts "check_targets: [expr {[clock seconds] - $started}] s"
  if {[llength $failures]} {
    puts "TARGETS FAIL: [join $failures {, }]"
    exit 1
  }
  puts "TARGETS PASS"
  exit 0
}

# FILES
# Each session reads copies, so that a flow run beside this one cannot
# change them midway.
file delete -force $work
file mkdir $work
set inputs [list $lane_db $work/lane.odb $top_db $work/top.odb $lane_view_lib $work/sdd_lane_slow.lib]
foreach {file copy} {lane_netlist lane.v top_netlist top.v} {
  if {[set $file] ne ""} {
    lappend inputs [set $file] $work/$copy
  }
}
foreach {spef copy} {lane_spef lane top_spef top} {
  if {[set $spef] ne ""} {
    foreach corner $corners {
      lappend inputs [string map [list "{corner}" $corner] [set $spef]] $work/${copy}_$corner.spef
    }
  }
}
foreach {file copy} $inputs {
  if {![file readable $file]} {
    judge inputs 0 "missing file $file"
    finish
  }
  file copy -force $file $copy
}
puts "check_targets: lane $lane_db, top $top_db"
foreach level {lane top} {
  set netlist [set ${level}_netlist]
  set spef [set ${level}_spef]
  puts "check_targets: $level netlist [expr {$netlist eq "" ? "written from the database" : $netlist}],\
        parasitics [expr {$spef eq "" ? "estimated from the placement" : $spef}]"
}

# SESSIONS
# Runs the sessions side by side, one thread each, and returns their output.
# Each session comes with its own environment settings. The clock sessions
# run in sta, whose network keeps the lanes' hierarchy for read_spef -path,
# where openroad's link flattens it.
proc run_sessions {sessions} {
  global work session_seconds script
  set running {}
  foreach {session environment} $sessions {
    set log $work/[join $session _].log
    set program [expr {[lindex $session 0] eq "clock" ? [auto_execok sta] : [info nameofexecutable]}]
    set command [list env TARGETS_SESSION=$session {*}$environment timeout $session_seconds \
                   {*}$program -threads 1 -no_init -no_splash -exit $script >& $log]
    lappend running [list $session $log [open |$command w]]
  }
  set outputs {}
  foreach entry $running {
    lassign $entry session log channel
    set status [catch {close $channel} message]
    set file [open $log]
    set output [read $file]
    close $file
    if {$status} {
      judge "session $session" 0 "failed, see $log"
    }
    dict set outputs $session $output
  }
  return $outputs
}

proc figures {output} {
  set found {}
  foreach {all name key value} [regexp -all -inline -line {^FIGURE (\S+) (\S+) (.*)$} $output] {
    dict set found $name $key $value
  }
  return $found
}

proc figure {found name key} {
  if {![dict exists $found $name $key]} {
    error "no $name $key in the session's output"
  }
  return [dict get $found $name $key]
}

# Each check runs on its own, and one that cannot read what it needs fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    judge $name 0 "cannot check: $message"
  }
}

# LEVELS
set sessions {}
foreach level {lane top} {
  lappend sessions [list level $level] [list TARGETS_WORK=$work \
    TARGETS_WRITE_NETLIST=[expr {[set ${level}_netlist] eq ""}] TARGETS_ESTIMATE=[expr {[set ${level}_spef] eq ""}]]
}
set outputs [run_sessions $sessions]
set levels [dict create]
foreach level {lane top} {
  dict set levels $level [figures [dict get $outputs [list level $level]]]
}

foreach level {lane top} {
  set renamed [regexp -all -inline -line "^RENAMED $level (\\S+) " [dict get $outputs [list level $level]]]
  if {[llength $renamed]} {
    note "renamed nets $level" "[expr {[llength $renamed] / 2}] nets named like an instance,\
      renamed for sta: [join [lrange [lmap {all name} $renamed {set name}] 0 3] {, }]"
  }
}

# HOLD BUFFERS
foreach level {lane top} {
  check "hold buffers $level" {
    set found [dict get $levels $level]
    set share [expr {[figure $found $level hold_area] / [figure $found $level cell_area]}]
    judge "hold buffers $level" [expr {$share < $hold_share_limit}] \
      [format "%.2f%% of cell area, %d cells, %.0f of %.0f um2 (limit under %.0f%%)" [expr {100 * $share}] \
        [figure $found $level hold_count] [figure $found $level hold_area] [figure $found $level cell_area] \
        [expr {100 * $hold_share_limit}]]
  }
}

# UTILIZATION
check "utilization lane" {
  set found [dict get $levels lane]
  set value [expr {[figure $found lane cell_area] / [figure $found lane row_area]}]
  judge "utilization lane" [expr {abs($value - $lane_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 of rows (target %.0f%%, within %.0f points)" [expr {100 * $value}] \
      [figure $found lane row_area] [expr {100 * $lane_utilization}] [expr {100 * $utilization_tolerance}]]
}
check "utilization top" {
  set found [dict get $levels top]
  set value [expr {[figure $found top cell_area] / [figure $found top row_area]}]
  note "utilization top" [format "%.1f%% of %.0f um2 of rows (no target)" [expr {100 * $value}] \
    [figure $found top row_area]]
}

# CHANNELS AND MARGINS
# Lanes sorted north to south
check channels {
  set found [dict get $levels top]
  lassign [figure $found top die] die_x0 die_y0 die_x1 die_y1
  set boxes {}
  foreach name $lane_insts {
    lappend boxes [figure $found top place_$name]
  }
  set boxes [lsort -real -decreasing -index 1 $boxes]
  set channels {}
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    lappend channels [expr {[lindex $boxes $i 1] - [lindex $boxes [expr {$i + 1}] 3]}]
  }
  judge channels [expr {[tcl::mathfunc::max {*}$channels] <= $channel_limit}] \
    [format "%s um north to south (limit %.2f um)" [join [lmap value $channels {format %.2f $value}] ", "] $channel_limit]

  set edges [list \
    "north margin" [expr {$die_y1 - [lindex $boxes 0 3]}] $die_margin \
    "south margin" [expr {[lindex $boxes end 1] - $die_y0}] $die_margin \
    "west ingress and margin" [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $die_x0}] \
      [expr {$ingress_width + $die_margin}] \
    "east spine and margin" [expr {$die_x1 - [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]}] \
      [expr {$spine_width + $die_margin}]]
  foreach {name value planned} $edges {
    judge $name [expr {abs($value - $planned) <= $edge_tolerance}] \
      [format "%.2f um (planned %.2f um, within %.2f um)" $value $planned $edge_tolerance]
  }
}

# SCAN CHAINS
# The lane's pieces are its 32 segments. The top's pieces run between its
# ports and the lanes' pins, and chain i joins them from scan_out[i] back to
# scan_in[i] through every lane.
proc pieces {output level} {
  set found {}
  foreach {all fields} [regexp -all -inline -line "^PIECE $level (.*)\$" $output] {
    dict set found [lindex $fields 0] [lrange $fields 1 end]
  }
  return $found
}

check chains {
  set lane_pieces [pieces [dict get $outputs {level lane}] lane]
  set top_pieces [pieces [dict get $outputs {level top}] top]
  if {[dict size $lane_pieces] != $scan_chains} {
    error "[dict size $lane_pieces] lane segments, expected $scan_chains"
  }
  set lengths {}
  set listed {}
  set problems {}
  set first_stages {}
  set loose 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end "scan_out\[$chain\]"
    set length 0
    set crossed {}
    set problem ""
    while {$problem eq ""} {
      if {![dict exists $top_pieces $end]} {
        set problem "no piece ends at $end"
        break
      }
      lassign [dict get $top_pieces $end] start flops lockups last stages enables problem
      incr length $flops
      lappend first_stages {*}$stages
      incr loose $enables
      if {$problem ne "" || [string match scan_in* $start]} {
        break
      }
      set lane [file dirname $start]
      set port [file tail $start]
      if {$lane in $crossed} {
        set problem "crosses $lane twice"
        break
      }
      lappend crossed $lane
      if {![dict exists $lane_pieces $port]} {
        set problem "no lane segment ends at $port"
        break
      }
      lassign [dict get $lane_pieces $port] segment_start flops lockups last stages enables problem
      if {$problem ne ""} {
        set problem "lane segment $port: $problem"
        break
      }
      incr length $flops
      lappend first_stages {*}[lmap name $stages {string cat $lane/ $name}]
      incr loose $enables
      set end $lane/$segment_start
    }
    if {$problem eq "" && $start ne "scan_in\[$chain\]"} {
      set problem "starts at $start"
    }
    if {$problem eq "" && [lsort $crossed] ne [lsort $lane_insts]} {
      set problem "crosses [llength $crossed] lanes ($crossed)"
    }
    if {$problem ne ""} {
      lappend problems "chain $chain $problem"
      lappend listed -
    } else {
      lappend lengths $length
      lappend listed $length
    }
  }

  if {[llength $problems]} {
    judge "chain trace" 0 "[llength $problems] of $scan_chains chains broken: [join [lrange $problems 0 3] {; }]"
  } else {
    judge "chain trace" 1 "$scan_chains chains from scan_in\[i\] through the four lanes to scan_out\[i\]"
  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {double($longest - $shortest) / $shortest}]
    judge "chain lengths" [expr {[llength $lengths] == $scan_chains && $spread <= $chain_spread_limit}] \
      [format "%d to %d flops over %d chains, %.2f%% apart (limit %.0f%%)" $shortest $longest [llength $lengths] \
        [expr {100 * $spread}] [expr {100 * $chain_spread_limit}]]
  } else {
    judge "chain lengths" 0 "no chain traced"
  }
  note "lengths by chain" [join $listed " "]

  set whole [dict filter $lane_pieces script {port fields} {expr {[lindex $fields 6] eq ""}}]
  set latched [dict filter $whole script {port fields} {expr {[lindex $fields 3] eq "lockup"}}]
  set segment_lengths [lmap {port fields} $whole {lindex $fields 1}]
  judge "lane segments" [expr {[dict size $latched] == $scan_chains}] \
    [format "%d of %d whole, %d end on a lockup latch, %s flops each" [dict size $whole] $scan_chains \
      [dict size $latched] [expr {[dict size $whole] ? "[tcl::mathfunc::min {*}$segment_lengths] to\
        [tcl::mathfunc::max {*}$segment_lengths]" : "no"}]]
  judge "synchroniser first stages" [expr {[llength $first_stages] == 0}] \
    "[llength $first_stages] on the chains not followed by their own second stage (limit 0)[expr {[llength $first_stages] ? ": [join [lrange $first_stages 0 3] {, }]" : ""}]"
  judge "scan enables" [expr {$loose == 0}] "$loose chain flops with SCE not driven from scan_en"
}

# SPARE CELLS
foreach level {lane top} {
  check "spare groups $level" {
    set found [dict get $levels $level]
    set groups [figure $found $level spare_groups]
    set incomplete [figure $found $level spare_incomplete]
    set minimum [dict get $spare_group_minimum $level]
    judge "spare groups $level" [expr {$groups >= $minimum && [llength $incomplete] == 0}] \
      [format "%d groups, %d of them incomplete%s (limit at least %d, none incomplete)" $groups [llength $incomplete] \
        [expr {[llength $incomplete] ? ", first spare_[lindex $incomplete 0]" : ""}] $minimum]
  }
  check "spare distance $level" {
    set found [dict get $levels $level]
    set distance [figure $found $level spare_distance]
    set limit [dict get $spare_distance_limit $level]
    judge "spare distance $level" [expr {$distance >= 0 && $distance <= $limit}] \
      [expr {$distance < 0 ? "no spare group" : [format "%.1f um Manhattan from %s to the nearest group (limit %.0f um)" \
        $distance [figure $found $level spare_farthest] $limit]}]
  }
}

# FLAT CLOCK
set lane_parasitics [expr {$lane_spef eq "" ? "$work/lane.spef" : "$work/lane_{corner}.spef"}]
set top_parasitics [expr {$top_spef eq "" ? "$work/top.spef" : "$work/top_{corner}.spef"}]
set merged_parasitics ""
if {$lane_spef ne "" && $top_spef ne ""} {
  set merged_parasitics $work/merged_{corner}.spef
  foreach corner $corners {
    set arguments [list --top $work/top_$corner.spef]
    foreach lane $lane_insts {
      lappend arguments --lane $lane=$work/lane_$corner.spef
    }
    set merged [string map [list "{corner}" $corner] $merged_parasitics]
    if {[catch {exec python3 scripts/merge_spef.py {*}$arguments --out $merged 2>@1} output]} {
      judge "SPEF merge $corner" 0 $output
      finish
    }
    note "SPEF merge $corner" [string map {"merge_spef: " ""} $output]
  }
} else {
  note "SPEF merge" "not made: the flat clock reads the estimated SPEFs one after the other, and the\
    timer keeps one side of each net that crosses a lane's edge"
}
set sessions {}
foreach corner $corners {
  lappend sessions [list clock $corner] [list TARGETS_WORK=$work \
    TARGETS_LANE_PARASITICS=$lane_parasitics TARGETS_TOP_PARASITICS=$top_parasitics \
    TARGETS_MERGED_PARASITICS=$merged_parasitics]
}
set outputs [run_sessions $sessions]
foreach corner $corners {
  if {$merged_parasitics ne ""} {
    check "SPEF joined $corner" {
      set output [dict get $outputs [list clock $corner]]
      if {![regexp {Found (\d+) partially unannotated drivers} $output -> partial]} {
        error "no count of partially annotated drivers"
      }
      judge "SPEF joined $corner" [expr {$partial == 0}] "$partial drivers partly annotated (limit 0)"
    }
  }
  check "SPEF read $corner" {
    set unread [regexp -all -inline -line {^Warning \d+: \S+ line \d+, .*$} [dict get $outputs [list clock $corner]]]
    judge "SPEF read $corner" [expr {[llength $unread] == 0}] \
      "[llength $unread] SPEF lines not read[expr {[llength $unread] ? ", first: [lindex $unread 0]" : ""}]"
  }
  check "lane insertion $corner" {
    set found [figures [dict get $outputs [list clock $corner]]]
    set latest [figure $found lane_flops max]
    set earliest [figure $found lane_flops min]
    judge "lane insertion $corner" [expr {$latest <= $insertion_limit}] \
      [format "%.3f ns latest over %d lane flops (limit %.2f ns)" $latest [figure $found lane_flops count] $insertion_limit]
    judge "lane skew $corner" [expr {$latest - $earliest <= $skew_limit}] \
      [format "%.3f ns, late arrivals %.3f to %.3f ns (limit %.2f ns)" [expr {$latest - $earliest}] \
        $earliest $latest $skew_limit]
    note "top flops $corner" [format "%d flops, %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
      [figure $found top_flops count] [figure $found top_flops min] [figure $found top_flops max] \
      [expr {[figure $found top_flops max] - [figure $found top_flops min]}] [figure $found top_flops mean]]
    note "lane mean - top mean $corner" [format "%.3f ns (lanes %.3f ns)" \
      [expr {[figure $found lane_flops mean] - [figure $found top_flops mean]}] [figure $found lane_flops mean]]
    note "macro clock pins $corner" [format "%d pins, %.3f to %.3f ns" [figure $found macros count] \
      [figure $found macros min] [figure $found macros max]]
  }
}
if {$lane_spef eq "" || $top_spef eq ""} {
  note "parasitics" "estimated from the placement for [expr {$lane_spef eq "" && $top_spef eq "" ? "both levels" : ($lane_spef eq "" ? "the lane" : "the top")}], not extracted"
}

finish
