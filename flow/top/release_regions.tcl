# the regions steer global placement alone. Legalization and repair keep
# every cell outside a region that is not its member, which would drive
# their new buffers off into the channels, so the regions are dropped once
# the cells stand in them.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
    lappend released "[$region getName] [llength [$region getRegionInsts]]"
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 941 "regions released after global placement: [join $released {, }]"
