set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# The tester holds test_mode high through scan, so resets come from the pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high from the first shift to the last capture
# pulse, so the pin reset, which test_mode passes straight to the flops,
# never releases here.
set_case_analysis 1 [get_ports rst_n]

# scan_en stays free and is timed as a test port, so its tree settles within
# one shift cycle before the capture pulses.

source $constraints/ports.tcl
source $constraints/crossings.tcl
