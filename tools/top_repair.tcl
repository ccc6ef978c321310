# laypnr: the top's spine repair. Repair goes by the worst end and, when the
# spine targets start far off, takes them to be out of reach and stops; with
# close_reachable it still closes every end that can meet.
set_opt_config -close_reachable 1
# Where set, SPINE_AREA_PER_PERIOD prices the spine hops' period against
# area for this repair, and SPINE_WIDE_NETS lets setup repair on the global
# routes give long late nets wider wires and free neighbour tracks (up to
# that many times the least width).
if {[info exists ::env(SPINE_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(SPINE_AREA_PER_PERIOD)
}
if {[info exists ::env(SPINE_WIDE_NETS)]} {
    set_opt_config -wide_late_nets $::env(SPINE_WIDE_NETS)
}
