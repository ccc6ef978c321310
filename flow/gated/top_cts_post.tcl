# station gates
# The stations' gated registers came about 100 ps later than the station's
# other registers at the slow corner.
set gate_feed_gates {^u_tap[0-3]/u_[a-z]+_gate}
set gate_feed_scope {^(u_tap[0-3])/}
source [file join [file dirname [info script]] gate_feed.tcl]

source [file join [file dirname [info script]] .. top cts_post.tcl]
