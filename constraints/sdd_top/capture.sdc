set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# The tester holds test_mode high through scan, so resets come from the pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high from the first shift to the last capture
# pulse, so the pin reset, which test_mode passes straight to the flops,
# never releases here.
set_case_analysis 1 [get_ports rst_n]
# Capture pulses run with scan_en low. It falls in dead cycles at shift speed,
# where the shift mode times it.
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.tcl
source $constraints/crossings.tcl
source $constraints/lane_scan.tcl
