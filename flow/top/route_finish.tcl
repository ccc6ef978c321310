# after the detailed route: the route repair with the ingress window's trim,
# then the scan enable's tree
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] scan_enable_repair.tcl]
