# Release 1.6's top after the global route: the flow's own hook, then the
# trim of the hold buffers that the later repairs left with hold to spare
# (hold_trim.tcl).
source [file join [file dirname [info script]] .. top grt_post.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]
