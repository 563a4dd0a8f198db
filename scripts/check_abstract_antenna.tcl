# The chip's antenna check sees sdd_top only through its abstract, so the
# pins' gate and diffusion areas are all that protect a chip wire ending at
# the block. A few pins on every edge get a long chip stub here, and
# OpenROAD's checker must pass each of them.
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source flow/lib/kit.tcl

proc fail {message} {
  puts "check_abstract_antenna: FAIL, $message"
  exit 1
}

set lef [expr {[info exists ::env(TOP_LEF)] ? $::env(TOP_LEF) : "build/sdd_top/handoff/sdd_top.lef"}]
set mode [expr {[info exists ::env(ANTENNA_MODE)] ? $::env(ANTENNA_MODE) : "plain"}]
foreach path [list $kit_tech_lef $kit_cell_lef $lef] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$mode ni {plain nodiode}} {
  fail "unknown ANTENNA_MODE $mode"
}

# WORK FOLDER
close [file tempfile work abstract_antenna]
file delete $work
file mkdir $work
puts "check_abstract_antenna: $lef, md5 [lindex [exec md5sum $lef] 0], mode $mode"

# NO-DIODE COPY
# Without the diffusion areas the input stubs must break Ant.b (200), so a
# pass in plain mode rests on the abstract's figures. The copy keeps the
# file name, so that the library is named as in plain mode.
if {$mode eq "nodiode"} {
  set in [open $lef]
  set text [read $in]
  close $in
  set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*ANTENNADIFFAREA\s}]
  set removed [expr {[llength [split $text "\n"]] - [llength $kept]}]
  if {$removed == 0} {
    fail "no ANTENNADIFFAREA line in $lef"
  }
  set lef [file join $work [file tail $lef]]
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "check_abstract_antenna: $removed ANTENNADIFFAREA lines removed"
}

foreach path [list $kit_tech_lef $kit_cell_lef $lef] {
  if {[catch {read_lef $path} message]} {
    fail "cannot read $path: $message"
  }
}

# CHIP WITH ONE BLOCK
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster sdd_top]
if {$master eq "NULL"} {
  fail "no macro sdd_top in $lef"
}
set units [$tech getDbUnitsPerMicron]
# Without its diffusion a stub is held only by its pin's gate area, so the
# self-test's stubs are twice as long: at 4 mm the clk pin, which drives two
# root buffers, held its stub at 175 (run top-56).
set stub_length [expr {$mode eq "nodiode" ? 8000.0 : 4000.0}]
set margin [expr {round(($stub_length + 500.0) * $units)}]
set chip [odb::dbChip_create $db $tech chip]
set block [odb::dbBlock_create $chip chip]
set die_width [expr {[$master getWidth] + 2 * $margin}]
set die_height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set top [odb::dbInst_create $block $master u_top]
$top setLocation $margin $margin
$top setPlacementStatus FIRM

# STUBS
# Each stub starts at the pin's centre and runs away from the block across
# the nearest edge, at the layer's own width. An output has no gate of its
# own, so its stub ends at a chip buffer's input, which a via stack joins on
# Metal1, and the pin's diffusion must protect that gate.
set load_master [$db findMaster sg13g2_buf_1]
set load_pin [$load_master findMTerm A]
set load_box [lindex [[lindex [$load_pin getMPins] 0] getGeometry] 0]
set block_box [$top getBBox]
set length [expr {round($stub_length * $units)}]
set pins {clk rst_n s_range_tdata[0] haddr[10] tck m_rec_tready tdo}
set nets {}
foreach name $pins {
  set iterm [$top findITerm $name]
  if {$iterm eq "NULL"} {
    fail "no pin $name on sdd_top"
  }
  set shapes [[$iterm getMTerm] getMPins]
  if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getGeometry]] != 1} {
    fail "pin $name has other than one shape"
  }
  set layer [[lindex [[lindex $shapes 0] getGeometry] 0] getTechLayer]
  set rect [$iterm getBBox]
  set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  set best ""
  foreach {gap end} [list \
      [expr {$x - [$block_box xMin]}] [list [expr {$x - $length}] $y] \
      [expr {[$block_box xMax] - $x}] [list [expr {$x + $length}] $y] \
      [expr {$y - [$block_box yMin]}] [list $x [expr {$y - $length}]] \
      [expr {[$block_box yMax] - $y}] [list $x [expr {$y + $length}]]] {
    if {$best eq "" || $gap < $best} {
      set best $gap
      set far $end
    }
  }
  set net [odb::dbNet_create $block chip_[string map {[ _ ] _} $name]]
  $iterm connect $net
  dict set nets [$net getName] $name
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addITerm $iterm
  $encoder addPoint {*}$far
  set ending ""
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set load [odb::dbInst_create $block $load_master load_[$net getName]]
    lassign $far far_x far_y
    $load setLocation [expr {$far_x - ([$load_box xMin] + [$load_box xMax]) / 2}] \
      [expr {$far_y - ([$load_box yMin] + [$load_box yMax]) / 2}]
    $load setPlacementStatus FIRM
    for {set level [$layer getRoutingLevel]} {$level > 1} {incr level -1} {
      $encoder addTechVia [$tech findVia Via[expr {$level - 1}]_s]
    }
    set load_iterm [$load findITerm A]
    $load_iterm connect $net
    $encoder addITerm $load_iterm
    set ending " to [$load_master getName] [$load getName]/A"
  }
  $encoder end
  puts [format "check_abstract_antenna: %-17s %s stub of %.0f um%s" $name [$layer getName] $stub_length $ending]
}

# CHECK
# A line of the report that is not read here fails the check, and so does a
# chosen net that the report leaves out or that shows no gate.
set report [file join $work antenna.rpt]
set violations [check_antennas -verbose -report_file $report]
if {![file exists $report]} {
  fail "check_antennas wrote no report"
}
set in [open $report]
set lines [split [read $in] "\n"]
close $in
set net ""
set seen {}
set figures {}
set broken_nets {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Net: (\S+)$} $line -> net]} {
    if {![dict exists $nets $net]} {
      fail "report names net $net, which this check did not make"
    }
    dict set seen $net {}
  } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)$} $line -> gate]} {
    if {$net eq ""} {
      fail "report line before any net: $line"
    }
  } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer_name]} {
  } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line -> - ratio]} {
  } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(([A-Za-z. ]+)\)\s*(\(VIOLATED\))?$} $line -> limit kind violated]} {
    if {$violated ne ""} {
      dict set broken_nets $net {}
    }
    # A limit of 0 means that the layer has no such rule.
    if {$limit > 0.0} {
      set rule [expr {$kind eq "Gate area" ? "partial" : "cumulative"}]
      dict lappend figures $net [list $gate $layer_name $rule $ratio $limit [expr {$violated ne ""}]]
    }
  } else {
    fail "unread report line: $line"
  }
}

# VERDICT
if {[dict size $nets] == 0} {
  fail "no net checked"
}
set over 0
dict for {net name} $nets {
  if {![dict exists $seen $net]} {
    fail "net $net for pin $name is not in the report"
  }
  if {![dict exists $figures $net]} {
    fail "no gate found on net $net for pin $name"
  }
  foreach entry [dict get $figures $net] {
    lassign $entry gate layer_name rule ratio limit broken
    puts [format "check_abstract_antenna: %-17s %-23s %-6s %-10s %8.2f limit %8.2f %s" $name $gate $layer_name \
      $rule $ratio $limit [expr {$broken ? "over" : "ok"}]]
    incr over $broken
  }
}
if {[dict size $broken_nets] != $violations} {
  fail "report marks [dict size $broken_nets] nets but check_antennas counts $violations"
}
if {$violations > 0} {
  puts "ABSTRACT ANTENNA CHECK FAIL $mode: $violations of [dict size $nets] nets over their limit ($over gate ratios, report $report)"
  exit 1
}
puts "ABSTRACT ANTENNA CHECK PASS $mode: [dict size $nets] nets, none over its limit"
