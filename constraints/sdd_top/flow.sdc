# The flow's constraints: the functional mode with scan_en left free, so that
# placement and repair buffer its net and mend hold on the chains. scan_en
# switches only at shift speed (40 ns, four and a half functional cycles), so
# its setup is taken over four cycles and its hold at the usual edge. Sign-off
# times it in the shift mode at the real period.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
