set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
source $constraints/clocks.tcl

# MODE
# No mode is held here, so that the top's timing views keep the arcs of
# every mode. Each mode's own constraints hold their pins by case analysis.

source $constraints/ports.tcl
source $constraints/crossings.tcl
