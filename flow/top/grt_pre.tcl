# repair settings of the router's own
if {[info exists ::env(TOP_ROUTE_SETTINGS)]} {
    source $::env(TOP_ROUTE_SETTINGS)
}
