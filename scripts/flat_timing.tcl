set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
# Paths count from the project's root. In a SPEF path, {corner} stands for the
# session's corner.
set top_netlist [setting TOP_NETLIST build/sdd_top/1_synth.v]
set lane_netlist [setting LANE_NETLIST build/sdd_lane/1_synth.v]
set top_spef [setting TOP_SPEF ""]
set lane_spef [setting LANE_SPEF ""]                     ;# read once for each lane instance
set lane_instances [setting LANE_INSTANCES {u_lane0 u_lane1 u_lane2 u_lane3}]
set clock_tree [setting CLOCK_TREE [expr {$top_spef ne "" || $lane_spef ne ""}]]   ;# 1 propagates the clocks
set modes [setting MODES {func shift capture bist tap}]
set corners [setting CORNERS {slow fast}]
set work build/gate/flat_timing
set session_seconds 3600
set parallel_sessions 3

# ONE MODE AND CORNER
# Each mode and corner gets a session of its own, as at sign-off, so that no
# constraint or latency carries over from another.
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  source flow/lib/kit.tcl

  read_liberty [kit_cell_lib $corner]
  read_liberty [kit_macro_file RM_IHPSG13_1P_512x32_c2_bm_bist lib $corner]
  read_liberty [kit_macro_file RM_IHPSG13_1P_512x64_c2_bm_bist lib $corner]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design sdd_top

  # The lanes must link to the lane's netlist, never to a Liberty view or a black box.
  set lanes [get_cells -filter "ref_name == sdd_lane" *]
  if {[llength $lanes] == 0} {
    error "no instance of sdd_lane in $top_netlist"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is not linked to the lane's netlist"
    }
  }

  if {[lsort [lmap lane $lanes {get_full_name $lane}]] ne [lsort $lane_instances]} {
    error "lane instances [lmap lane $lanes {get_full_name $lane}], not $lane_instances"
  }

  # PARASITICS
  # With both files given, the session reads the merged SPEF that the main
  # process wrote for its corner (scripts/merge_spef.py): read one after the
  # other, each file annotates only its own side of a net that crosses a
  # lane's edge, and the timer keeps one side. The SDC sets port loads, and
  # a load set after read_spef is timed wrongly until the SPEF is read
  # again, so the SPEF is read once more after it.
  set ::clock_tree_built $clock_tree
  set merged [setting MERGED_SPEF ""]
  if {$merged ne ""} {
    read_spef $merged
  } else {
    foreach lane $lanes {
      if {$lane_spef ne ""} {
        read_spef -path [get_full_name $lane] [string map [list "{corner}" $corner] $lane_spef]
      }
    }
    if {$top_spef ne ""} {
      read_spef [string map [list "{corner}" $corner] $top_spef]
    }
  }

  read_sdc constraints/sdd_top/$mode.sdc

  # LANE SCAN INPUTS
  # The specification (Timing exceptions) declares the path from a lane's
  # scan_out to the next segment false in the modes that hold scan_en low,
  # and the top's constraints declare it false to the lanes' scan_in pins
  # where the lanes are views (constraints/sdd_top/lane_scan.tcl). Linked
  # flat, the lanes are hierarchical and that branch is skipped, on the
  # ground that case analysis reaches the scan flops; but the kit's setup
  # arcs on SCD carry no condition, so case analysis on scan_en leaves
  # them, and this session timed those paths at clk's period (finals of
  # lane-19 and top-32: -0.006 ns from u_lane2's lockup latch to u_lane1's
  # model_rd_data[67] in func, capture, bist and tap at the slow corner).
  # The same exception stands here, through the pins, on the same proof:
  # scripts/check_lane_scan_inputs.tcl shows that a lane's scan_in reaches
  # only scan-data pins of flops whose SCE is scan_en, and with SCE low a
  # scan flop's next state is D. The shift mode, which leaves scan_en free,
  # times these paths at 40 ns.
  if {$mode in {func capture bist tap}} {
    set lane_scan_pins [get_pins -quiet u_lane*/scan_in*]
    if {[llength $lane_scan_pins] != 128} {
      error "expected 128 lane scan_in pins, found [llength $lane_scan_pins]"
    }
    set_false_path -through $lane_scan_pins
  } elseif {$mode ne "shift"} {
    error "mode $mode: no rule for the lanes' scan inputs"
  }

  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }
  if {$merged ne ""} {
    read_spef $merged
  } elseif {$top_spef ne ""} {
    read_spef [string map [list "{corner}" $corner] $top_spef]
  }
  if {$top_spef ne "" || $lane_spef ne ""} {
    report_parasitic_annotation
    # A driver without parasitics is harmless only where it drives nothing:
    # count those that drive a pin or an output port.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set section ""
    set loaded 0
    set examples {}
    foreach line [split $listing "\n"] {
      if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
        continue
      } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
      }
      set name [string trim $line]
      if {$section ne "unannotated" || $name eq ""} {
        continue
      }
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net eq ""} {
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads > 0} {
        incr loaded
        if {[llength $examples] < 5} {
          lappend examples $name
        }
      }
    }
    if {$section eq ""} {
      error "no unannotated-driver listing from report_parasitic_annotation"
    }
    puts "LOADED_UNANNOTATED $loaded $examples"
    if {$merged ne ""} {
      if {![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
        error "no count of partially annotated drivers"
      }
      puts "PARTIALLY_ANNOTATED $partial"
    }
  }

  report_checks -path_delay max -format full_clock -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -format full_clock -fields {slew capacitance fanout} -digits 3
  puts [format "RESULT %s %s %.3f %.3f %d %.3f %.3f %d" $mode $corner \
          [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
          [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
  exit 0
}

# SESSIONS
foreach file [list $top_netlist $lane_netlist] {
  if {![file readable $file]} {
    puts "flat_timing: missing file $file"
    exit 1
  }
}
foreach spef [list $top_spef $lane_spef] {
  foreach corner $corners {
    set file [string map [list "{corner}" $corner] $spef]
    if {$spef ne "" && ![file readable $file]} {
      puts "flat_timing: missing file $file"
      exit 1
    }
  }
}
file mkdir $work

puts "flat_timing: $top_netlist with $lane_netlist"

# Every session reads the same copy, so that a flow run beside this one
# cannot change the netlists between sessions.
file copy -force $top_netlist $work/top.v
file copy -force $lane_netlist $work/lane.v
set ::env(TOP_NETLIST) $work/top.v
set ::env(LANE_NETLIST) $work/lane.v

# One SPEF of the flat design for each corner, where both levels' files are
# given
set merged_files [dict create]
if {$top_spef ne "" && $lane_spef ne ""} {
  foreach corner $corners {
    set arguments [list --top [string map [list "{corner}" $corner] $top_spef]]
    foreach lane $lane_instances {
      lappend arguments --lane $lane=[string map [list "{corner}" $corner] $lane_spef]
    }
    set merged $work/merged_$corner.spef
    if {[catch {exec python3 scripts/merge_spef.py {*}$arguments --out $merged 2>@1} output]} {
      puts "flat_timing: merging the $corner SPEF failed: $output"
      exit 1
    }
    puts "flat_timing: $corner: $output"
    dict set merged_files $corner $merged
  }
}

if {$top_spef eq "" && $lane_spef eq ""} {
  puts "flat_timing: no SPEF given, so nets carry only pin capacitance and wires have no delay"
} else {
  puts "flat_timing: parasitics from [expr {$top_spef eq "" ? "no top SPEF" : $top_spef}] and\
        [expr {$lane_spef eq "" ? "no lane SPEF" : $lane_spef}]"
}
puts "flat_timing: clocks [expr {$clock_tree ? "propagated" : "ideal"}]"

set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}

set results {}
set failed 0
while {[llength $sessions]} {
  set running {}
  foreach session [lrange $sessions 0 [expr {$parallel_sessions - 1}]] {
    lassign $session mode corner
    set log $work/${mode}_$corner.log
    set merged [expr {[dict exists $merged_files $corner] ? [dict get $merged_files $corner] : ""}]
    set command [list env FLAT_SESSION=$session MERGED_SPEF=$merged timeout $session_seconds \
                   [info nameofexecutable] -no_init -no_splash -exit $script 2>@1]
    lappend running [list $session $log [open |$command r]]
  }
  set sessions [lrange $sessions $parallel_sessions end]

  foreach entry $running {
    lassign $entry session log channel
    set output [read $channel]
    set status [catch {close $channel}]
    set file [open $log w]
    puts -nonewline $file $output
    close $file
    set found [regexp -line {^RESULT (.*)$} $output -> result]
    if {$status || !$found} {
      puts "flat_timing: session $session failed, see $log"
      set failed 1
      continue
    }
    lappend results $result

    # Read from the two files, a net that crosses a lane's edge holds only one
    # side's network and is reported as partially annotated; merged, none
    # may be. Unannotated drivers must drive nothing (open Q_N outputs,
    # unread ports): each session counts those that drive a load.
    set counts {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers}
    if {[regexp $counts $output -> unannotated partial]} {
      puts "flat_timing: $session: $unannotated unannotated and $partial partially annotated drivers"
    }
    # With parasitics given, every driver that has a load must have them
    if {$top_spef ne "" || $lane_spef ne ""} {
      if {![regexp -line {^LOADED_UNANNOTATED (\d+)(.*)$} $output -> loaded examples]} {
        puts "flat_timing: session $session gave no count of loaded drivers without parasitics"
        set failed 1
      } elseif {$loaded > 0} {
        puts "flat_timing: $session: $loaded drivers with a load have no parasitics, such as$examples"
        set failed 1
      } else {
        puts "flat_timing: $session: every driver without parasitics drives nothing"
      }
    }
    # A merged SPEF leaves no net with one side annotated
    if {[dict exists $merged_files [lindex $session 1]]} {
      if {![regexp -line {^PARTIALLY_ANNOTATED (\d+)$} $output -> partial]} {
        puts "flat_timing: session $session gave no count of partially annotated drivers"
        set failed 1
      } elseif {$partial > 0} {
        puts "flat_timing: $session: $partial drivers are partially annotated in the merged SPEF"
        set failed 1
      }
    }
  }
}

# SUMMARY
puts ""
puts [format "%-8s %-6s %10s %12s %8s %10s %12s %8s" mode corner "setup WNS" "setup TNS" endpoints \
        "hold WNS" "hold TNS" endpoints]
foreach result $results {
  lassign $result mode corner setup_wns setup_tns setup_count hold_wns hold_tns hold_count
  puts [format "%-8s %-6s %10.3f %12.3f %8d %10.3f %12.3f %8d" $mode $corner \
          $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
  if {$setup_wns < 0.0 || $hold_wns < 0.0} {
    set failed 1
  }
}
puts "Slack in ns, counts of violating endpoints. Worst paths are in $work."

if {$failed} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
