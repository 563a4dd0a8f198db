# The flow's constraints: the functional mode with scan_en left free, so that
# placement and repair buffer its net and mend hold on the chains. scan_en
# switches only at shift speed (40 ns, four and a half functional cycles), so
# its setup is taken over four cycles and its hold at the usual edge. Sign-off
# times it in the shift mode at the real period.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# Long wires across the strip and the spine met the kit's 2.5 ns slew limit
# with 1.6 ns edges and cost 0.9 ns each on the lanes' ready paths (trial
# of the tree stage), so repair buffers the flow's data nets to a tighter
# slew. Sign-off holds the kit's limit.
set_max_transition 0.8 [current_design]
