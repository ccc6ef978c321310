# The fences only steer global placement. Legalization and repair keep every
# cell out of a region that it is no member of, which would drive the repair's
# and the tree's new buffers for the phase table into the channels and across
# the SRAMs, so the regions are dropped now that their members stand in them.
set block [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
    lappend released "[$region getName] [llength [$region getRegionInsts]]"
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 921 "regions released after global placement: [join $released {, }]"
