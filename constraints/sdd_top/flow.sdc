# The flow's constraints: the functional mode with the test ports live, so
# that placement, the tree stage and repair build what only the shift,
# capture and tap modes time. Sign-off times each mode with its own file.
set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# test_mode stays low, as in every mode but scan. scan_en and trst_n are
# free, so repair buffers scan_en's net to every scan flop, trst_n's
# recovery and removal are timed at the TAP's flops, and hold is mended on
# the chains.
set_case_analysis 0 [get_ports test_mode]

source $constraints/ports.tcl
source $constraints/crossings.tcl

# SCAN PATHS
# scan_en and the data into the lanes' scan_in pins switch only at the
# shift period (40 ns). Their setup is taken over a few functional cycles,
# no looser than shift for any start: from a port shift leaves 24 ns after
# its 16 ns budget, and from a lane's lockup latch, which launches on the
# falling edge, 20 ns. Hold stays at the usual edge. With scan_en low no
# register captures a lane's scan_in (scripts/check_lane_scan_inputs.tcl),
# so these paths carry data only in shift, which sign-off times at its real
# period. Lane 0's scan_out and the chains' last flops keep the functional
# period, as the func mode times them.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
set_multicycle_path -setup 2 -to [get_pins u_lane*/scan_in*]
set_multicycle_path -hold 1 -to [get_pins u_lane*/scan_in*]
