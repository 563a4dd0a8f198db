source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] antenna.tcl]
detail_route_stage
