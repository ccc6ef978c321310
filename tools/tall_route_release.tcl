# laypnr: the detailed router keeps to set_net_routing strictly, with the
# way into a pin as the only wire outside a net's range. On the tall top,
# whose request and response trunks run about 180 um north-south through the
# hub column among the hub's own cells, its first iteration left 131,428
# violations with those nets held to M6-M7, 51,809 with M5-M7, 36,577 with
# M4-M7 and 10,241 with M2-M7, and held to M6-M7 it stopped after two rounds
# at 41,010, also with those nets routed first. Their range therefore opens
# to every routing layer for the detailed route, which follows their global
# routes on M6 and M7 in part; the update and bank hops keep their ranges.
# ROUTE_OPEN_NETS lists the nets.
set open_range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_net_routing -layers $open_range [get_nets $::route_open_nets]
utl::info FLW 1015 "route release: [llength $::route_open_nets] request and response spine nets open to $open_range for the detailed route"
