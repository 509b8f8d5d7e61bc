# Before the second global routing

source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] eco_corners.tcl]
scale_corner_rc
