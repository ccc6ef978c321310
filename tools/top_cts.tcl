# laypnr: the top's clock tree. Unbounded, the tree builder leaves the banks'
# clk pins, which it schedules ahead by the banks' insertion delay, up to
# 55 ps late against the spine stations at the slow corner. With a skew
# bound it balances them to within 20 ps at every corner. The latency that
# the hook before the tree sets on the ingress registers is built as skew
# (-latency_as_skew) and then removed.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -max_skew 30 -latency_as_skew"
# with the trunk, only the nets that the hook names are built on
if {[info exists ::clock_tree_nets]} {
    append ::env(CTS_ARGS) " -clk_nets [list $::clock_tree_nets]"
}
