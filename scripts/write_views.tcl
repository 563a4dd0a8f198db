set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sdd_lane"}]
source flow/$level/setup.tcl
source flow/lib/stage.tcl
set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

read_kit $corner $macro_cells [level_view_lefs] [level_view_libs [list $corner]]
read_db $build_dir/$::env(SOURCE).odb
read_sdc $views_sdc_file
kit_set_rc
if {[file exists $build_dir/$::env(SOURCE)_$corner.spef]} {
  read_spef $build_dir/$::env(SOURCE)_$corner.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top drives the inputs itself. With the SDC's driving cell the model
# would count it into every arc, the clock's too.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# ABSTRACT
# The top routes over a lane on TopMetal1 only, between the lane's supply
# straps, so the abstract blocks every layer below whole and keeps the
# TopMetal1 shapes as drawn. With TopMetal1 blocked too, the signals that
# cross the lanes had only the channels and global routing left 15,521
# overflows (run top-12); with every layer as drawn, the top's wires went
# through the gaps between the lane's own routes.
proc lef_obstructions {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND " $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $path"
  }
  return [list [string range $text 0 $start] [string range $text [expr {$start + 7}] $end] \
    [string range $text [expr {$end + 1}] end]]
}

proc layer_sections {body} {
  set sections [dict create]
  set layer ""
  foreach line [split $body "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set sections $layer {}
    } elseif {[string trim $line] ne ""} {
      if {$layer eq ""} {
        error "obstruction line before any layer: $line"
      }
      dict lappend sections $layer $line
    }
  }
  return $sections
}

if {$corner eq "slow"} {
  set exact $views/$design.exact.lef
  set bloated $views/$design.bloated.lef
  write_abstract_lef $exact
  write_abstract_lef -bloat_occupied_layers $bloated
  lassign [lef_obstructions $bloated] head bloated_body tail
  lassign [lef_obstructions $exact] - exact_body -
  set bloated_layers [layer_sections $bloated_body]
  set exact_layers [layer_sections $exact_body]
  if {![dict exists $exact_layers TopMetal1]} {
    error "the exact abstract has no TopMetal1 shapes"
  }
  set body ""
  dict for {layer lines} $bloated_layers {
    if {$layer eq "TopMetal1"} {
      set lines [dict get $exact_layers TopMetal1]
    }
    append body "    LAYER $layer ;\n[join $lines \n]\n"
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file "$head\n  OBS\n$body$tail"
  close $file
  file delete $exact $bloated
}

# PIN ANTENNA FIGURES
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] pin_antenna.tcl]
  set areas [read_cell_antenna $kit_cell_lef]
  foreach cell $macro_cells {
    set areas [dict merge $areas [read_cell_antenna [kit_macro_file $cell lef ""]]]
  }
  if {$level eq "sdd_top"} {
    set areas [dict merge $areas [read_block_antenna sdd_lane $lane_views/sdd_lane.antenna]]
  }
  set figures [pin_antenna_figures $areas]
  write_pin_antenna $views/$design.antenna $figures
  # The top's flow reads the lane's abstract as it was written, and puts its
  # own diodes at the lane's pins; the block's abstract carries the figures.
  if {$level eq "sdd_top"} {
    add_pin_antenna $views/$design.lef $figures
  }
}
