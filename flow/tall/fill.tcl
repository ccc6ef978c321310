# ahead of the detailed route: the strip's fill, then the spine nets'
# layers released for the router, which follows the global routes
source [file join [file dirname [info script]] .. top fill.tcl]
if {[info exists ::env(TALL_ROUTE_RELEASE)]} {
    source $::env(TALL_ROUTE_RELEASE)
}
