source flow/sdd_lane/setup.tcl
source flow/lib/stage.tcl
set database [expr {[info exists ::env(CHECK_FLOORPLAN)] && $::env(CHECK_FLOORPLAN) ne "" ? $::env(CHECK_FLOORPLAN) : "$build_dir/2_floorplan.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $sdc_file}]
set output $build_dir/ci_global_place.odb
set check_failures 0

proc result {name passed detail} {
  global check_failures
  puts [format "%-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr check_failures
  }
}

read_kit slow $macro_cells
if {[catch {read_db $database} message]} {
  puts "database       FAIL  cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The object queries fail on an empty match while the SDC is read, since
# the timer only warns and then drops the constraint.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set read_failed [catch {read_sdc $sdc} message]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
if {$read_failed} {
  result sdc 0 "cannot read $sdc: $message"
} else {
  result sdc [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"
}
kit_set_rc
apply_routing_settings
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT AND CHAINS
global_placement -timing_driven -density $place_density
source scripts/scan_stitch.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
set endpoint_count 0
foreach entry $unconstrained {
  incr endpoint_count [expr {[llength $entry] - 1}]
}
result constrained [expr {[llength $unconstrained] == 0}] "$endpoint_count unconstrained endpoints"

# MACROS
# Each macro is placed and fixed, inside the core, on no other macro.
set die [$block getDieArea]
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] $box
}
result macros [expr {[llength $problems] == 0 && [llength $boxes] == 10}] \
  "[expr {[llength $boxes] / 2}] macros [lrange $problems 0 4]"

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each net's grid
# reaches all of them. The grid check needs the cells on their rows, so the
# placement is legalised first.
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {[llength $examples] < 4} {
        lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins [expr {$open_pins == 0}] "$open_pins supply pins off VDD or VSS $examples"
detailed_placement
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net} message]
  result grid_$net [expr {!$grid_failed}] [expr {$grid_failed ? $message : "connected"}]
}

write_db $output
puts "CHECK wrote $output"
if {$check_failures > 0} {
  puts "CHECK FAIL $check_failures"
  exit 1
}
puts "CHECK PASS"
