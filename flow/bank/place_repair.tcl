# setup repair on placed wires, aiming 20 ps past the clock, then the slew
# and load limits once more for the cells that it added; hold waits for the
# clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_design
detailed_placement
optimize_mirroring
utl::info FLW 920 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
