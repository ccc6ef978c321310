# Release 1.6's top after the global route: the flow's own hook, its spine
# repair with the options of SPINE_GRT_REPAIR_ARGS (comma-separated) where
# set, then the trim of the hold
# buffers that the later repairs left with hold to spare (hold_trim.tcl).
if {[info exists ::env(SPINE_GRT_REPAIR_ARGS)]} {
    set ::env(SPINE_REPAIR_ARGS) [split $::env(SPINE_GRT_REPAIR_ARGS) ,]
}
source [file join [file dirname [info script]] .. top grt_post.tcl]
unset -nocomplain ::env(SPINE_REPAIR_ARGS)
source [file join [file dirname [info script]] hold_trim.tcl]
