# Spare flops and clock gates are dont_touch once the tree is built and the
# chains stitched again by clock, so that no repair resizes or rewires them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 964 "spare cells: $kept flops and clock gates kept"
