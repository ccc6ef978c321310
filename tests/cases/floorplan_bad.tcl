# a bank whose second SRAM column is mirrored, so that its pins face the
# phase table instead of a logic channel
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
}
set second [lindex [lsort -integer [dict keys $columns]] 1]
foreach inst [dict get $columns $second] {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
}
write_def $::env(BAD_DEF)
