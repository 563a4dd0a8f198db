# LANE SCAN INPUTS
# Where the lanes are their timing views. Flat timing sets the same false
# path itself (scripts/flat_timing.tcl), because the kit's scan flops keep
# their SCD setup arcs under case analysis.
if {![get_property [lindex [get_cells u_lane0] 0] is_hierarchical]} {
  # With scan_en held low, every lane's scan flops take their functional
  # data, so no register captures what a lane's scan_in carries. The lane's
  # timing view keeps the arc, since case analysis does not pass into it.
  # The lane's own timing with scan_en held low finds no path from scan_in
  # (scripts/check_lane_scan_inputs.tcl), and the shift mode times these pins.
  set_false_path -to [get_pins u_lane*/scan_in*]
}
