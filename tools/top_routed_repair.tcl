# laypnr: repair on the routed top's extracted wires (its own
# repair_routed_timing), which routes again and undoes rounds that lose. The
# spine nets keep the layer ranges that tools/top_route.tcl gave them, so
# late nets are not moved to other layers (-skip_layers), and hold is left
# to the flow's repairs before it (-skip_hold); a round is routed for any
# gain (-all_gains), for ROUTED_REPAIR_ROUNDS rounds.
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -skip_layers -skip_hold -all_gains \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
