set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# No mode is held here: the top's timing views keep the arcs of every mode,
# scan_en, test_mode and bist_en among them, and each top mode holds its
# own pins by case analysis.

source $constraints/ports.tcl
