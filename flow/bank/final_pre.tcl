# The scan stitching took the scan outputs off the tie cell of the RTL but
# left its net with a scan output's name, which a reader of the DEF takes for
# that port. Such a net is named after the port that it does drive.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName] || [llength [$net getBTerms]] != 1} continue
    if {[$block findBTerm [$net getName]] ne "NULL" && [$block findNet [$bterm getName]] eq "NULL"} {
        utl::info FLW 940 "net [$net getName] renamed [$bterm getName]"
        $net rename [$bterm getName]
        incr renamed
    }
}
