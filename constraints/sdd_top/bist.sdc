set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# BIST runs with scan test off, so the core reset passes its synchroniser.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take functional data here; the shift mode times scan_en itself.
set_case_analysis 0 [get_ports scan_en]

# The lanes' bist_en is not held at this level. It is a register of the BIST
# controller, and the lanes' views carry no function behind it, so a constant
# here would change nothing. Each lane's own bist mode holds it.

source $constraints/ports.tcl
source $constraints/crossings.tcl
source $constraints/lane_scan.tcl
