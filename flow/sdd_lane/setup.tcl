source [file join [file dirname [info script]] .. lib kit.tcl]

set design sdd_lane
set build_dir build/sdd_lane
set sdc_file constraints/sdd_lane/func.sdc
set views_sdc_file constraints/sdd_lane/views.sdc

# SYNTHESIS
set blackbox_modules {}
set blackbox_cells {}
set parameters {}

# MACROS
set model_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set range_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_cells [list $model_macro $range_macro]

# FLOORPLAN
# The rows hold the routed standard-cell area at 52%. Run lane-13 routed
# 727,607 um2 from 618,150 um2 synthesized, so the rows are sized for 1.17
# times the synthesized area. The outline's height stays within 815 um.
set utilization 0.52
set repair_growth 1.17
set max_die_height 815.0
set utilization_band {0.44 0.52}              ;# global placement, before repair
set macro_side_margin 10.0               ;# die edge to the outer macros
set macro_gap 20.0
set macro_keepout 15.0                   ;# under the macros' pin edge
set core_margin {2.40 3.78}              ;# die to core, x and y

# First match wins, so the straps come before the other cfg_* ports.
set pin_sides {
  west  {rng_* mdl_* cfg_edge_*}
  east  {run_* cfg_* sts_* bist_* scan_* test_mode}
  south {clk rst_n}
}
set pin_order {
  west  {mdl_* rng_* cfg_edge_*}
  east  {run_* sts_* cfg_* bist_* test_mode scan_*}
}
set pin_layers {west Metal3 east Metal3 south Metal2}

# POWER
set rail_width 0.44
set strap_width 2.20                     ;# Metal5 over the logic, mid-row
set strap_pitch 45.36
set macro_strap_width 2.20               ;# Metal5 over the macros
set macro_strap_pitch 11.34
set pin_strap_width 4.00                 ;# TopMetal1, the lane's supply pins
set pin_strap_pitch 75.60

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustment 0.3                 ;# placement's estimate
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# VIEWS
# The lane reads no hardened view of its own.
proc level_view_lefs {} {
  return {}
}

proc level_view_libs {corners} {
  return {}
}

# PLACEMENT
set place_density 0.60

# REPAIR MARGINS
# In run lane-11 the flow met setup by 0.025 ns at global route, and sign-off,
# on wires extracted from the routed layout, missed it by 0.980 ns; slew and
# capacitance met the flow's estimates and missed the kit's limits on 11 to
# 15 routed pins. The repairs before routing therefore aim past the limits.
set setup_margin 0.4
set groute_setup_margin 0.2
set repair_slew_margin 20
set repair_cap_margin 20

# CLOCK
set hold_margin 0.05
set clock_spread_bound 0.50              ;# lane flops, global routes, slow corner
set clock_spread_rounds 8

# ECO
# The routed lane is repaired once more against sign-off's corner
# parasitics, with small margins since these are the wires it will read.
set eco_setup_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10
