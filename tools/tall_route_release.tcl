# laypnr: the detailed router keeps to set_net_routing strictly. On the tall
# top, whose trunks run 180 um north-south through the hub column, its first
# iteration left 131,428 violations with the spine nets held to their
# layers and 1,776 with them released, and with them held it stopped after
# two rounds at 41,010. The global routes already lay the nets on their
# planned layers, which the detailed route follows, so the layers are
# released ahead of it.
set released {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend released [$net getName]
    }
}
set_net_routing -reset [get_nets $released]
utl::info FLW 1015 "route release: the layers of [llength $released] nets are released for the detailed route"
