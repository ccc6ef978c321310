# laypnr: no cures against crosstalk. The router's repair otherwise buffers
# every net into a bank or over one for sharper edges, which no limit asks
# for (2,456 buffers on the first global route of the top).
set_signoff_parts -noise_cures 0

# laypnr: every spine net on the layers of its hop, as grt_pre.tcl lists
# them by range. A net that a later repair splits keeps its range behind the
# new buffer.
dict for {layers nets} $spine_routing {
    set_net_routing -layers $layers $nets
}
