# The ECO's second round: the first round's routed database extracted again
# and repaired on those wires (eco.tcl says why)
set eco_round 2
source [file join [file dirname [info script]] eco.tcl]
