# The spare cells, legalized by detailed placement, are FIXED from here, so
# that the repairs' legalization does not move them; then the level's own
# hook after detailed placement, if it has one (SPARE_AFTER_FIX).
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 963 "spare cells: $fixed fixed"
if {[info exists ::env(SPARE_AFTER_FIX)] && $::env(SPARE_AFTER_FIX) ne ""} {
    source $::env(SPARE_AFTER_FIX)
}
