source [file join [file dirname [info script]] .. lib kit.tcl]

set design sdd_top
set build_dir build/sdd_top
# Synthesis takes its clock period from the functional mode, and the
# layout stages read the flow's constraints, which leave scan_en free.
if {[info commands read_db] eq ""} {
  set sdc_file constraints/sdd_top/func.sdc
} else {
  set sdc_file constraints/sdd_top/flow.sdc
}
set views_sdc_file constraints/sdd_top/views.sdc

# SYNTHESIS
# REGION_ENTRIES stays at the RTL's default unless make sets it.
# The singular-event counter adds the lanes' sts_singular bits to 32 bits
# behind the lanes' clock-to-output. With synth's own ABC pass its carry
# was a ripple of 34 cells, and the path missed setup by 0.68 ns at the
# routed database before the ECO (run top-42) and by 0.32 ns at placement.
# Without that pass the carry keeps its prefix tree: 15 cells, and the
# placed path reads +0.73 ns (trial on top-42's lane views), for 3.5% more
# synthesized area (423,343 against 408,758 um2) and 20,155 cells against
# 18,087.
set synth_noabc 1
set blackbox_modules {sdd_lane}
set blackbox_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}   ;# inside the lane's RTL
set parameters [list REGION_ENTRIES [expr {[info exists ::env(REGION_ENTRIES)] ? $::env(REGION_ENTRIES) : ""}]]
set macro_cells {}

# LANE VIEWS
set lane_views build/sdd_lane/views
set lane_lef $lane_views/sdd_lane.lef
set lane_libs [dict create slow $lane_views/sdd_lane_slow.lib typ $lane_views/sdd_lane_typ.lib fast $lane_views/sdd_lane_fast.lib]
set lane_insts {u_lane0 u_lane1 u_lane2 u_lane3}   ;# north to south

# FLOORPLAN
set die_margin 40.0
# At 80 um the strip had no vertical room beside the splitter's held
# registers for the beat buses to the four lanes, and global routing sent
# them over lane 1 (7,177 overflows in run top-15; none at 160 um in run
# top-17).
set ingress_width 160.0
# The spine holds most of the top's logic. At 340 um the global router could
# not clear its overflow around the labeler's run list (run top-11).
set spine_width 460.0
set lane_channel 30.0
set core_margin 3.78                     ;# die edge to the rows

set pin_sides {
  north {h*}
  west  {clk rst_n s_range_* s_model_*}
  east  {m_rec_* irq}
  south {test_mode scan_* tck trst_n tms tdi tdo tdo_en}
}
set pin_layers {north Metal4 south Metal4 west Metal5 east Metal5}

# POWER
set rail_width 0.44
set grid_strap_width 10.0                ;# TopMetal2, east-west over the whole die
set grid_strap_pitch 60.0
set ingress_straps 2                     ;# TopMetal1 pairs north-south
set ingress_strap_width 14.0
set spine_straps 3
set spine_strap_width 30.0
set tap_length 20.0                      ;# TopMetal2 from an edge strap to the die edge
set supply_volts 1.2
set grid_current 0.130                   ;# amperes per rail, planned peak draw

# ROUTING
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set layer_adjustment 0.3                 ;# placement's estimate
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}   ;# the spine needs Metal2 and Metal3

# VIEWS
proc level_view_lefs {} {
  return [list $::lane_lef]
}

proc level_view_libs {corners} {
  set libs {}
  foreach corner $corners {
    dict set libs $corner [dict get $::lane_libs $corner]
  }
  return $libs
}

# PLACEMENT
set place_density 0.55

# CLOCK
set hold_margin 0.05

# REPAIR MARGINS
# Run top-18 routed with 111 slew and 44 capacitance misses on the reset
# and configuration trees, which the flow's estimates had passed.
set repair_slew_margin 20
set repair_cap_margin 20
set groute_setup_margin 0.1
