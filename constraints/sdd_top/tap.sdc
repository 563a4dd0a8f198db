set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# TAP accesses run with scan test off, so the core reset passes its synchroniser.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take functional data here; the shift mode times scan_en itself.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
source $constraints/crossings.tcl
source $constraints/lane_scan.tcl
