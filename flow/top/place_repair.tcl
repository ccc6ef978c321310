# setup repair on the global placement
# repair runs ahead of legalization, because on the legalized placement it
# took the spine targets to be out of reach at once. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# spine hops
source [file join [file dirname [info script]] spine_repair.tcl]
report_worst_slack -max
report_tns
