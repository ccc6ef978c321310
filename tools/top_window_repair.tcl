# laypnr: repair of the ingress paths on the routed top's extracted wires
# (its own repair_routed_timing), with hold repair on and the other kinds
# of repair off; the constraints around it leave the ingress paths alone
# short of their aims. The spine nets keep their layers (-skip_layers).
repair_routed_timing -rounds $::env(WINDOW_REPAIR_ROUNDS) -skip_layers -skip_design -skip_antennas \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
