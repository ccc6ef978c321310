# spine hops, which the flow's repair sizes down where they have slack, and
# hold once more
global_route -start_incremental
source [file join [file dirname [info script]] spine_repair.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# timing on the global routes
foreach corner $::env(CORNERS) {
    puts [format "after global route, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
