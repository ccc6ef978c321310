# banks of the tall outline
# Four rows of two banks, from north to south: row A-north (R0, pins facing
# south), spine A, row A-south (MX, pins facing north), the middle channel,
# row B-north (R0), spine B and row B-south (MX). Bank u_bank_<n|s><p>
# stands at position p: positions 0 and 1 on spine A, 2 and 3 on spine B,
# the even position in column 0 and the odd one in column 1, north of its
# spine for n. The columns stand at the strip's x of positions 0 and 1: the
# east column ends at the core's east edge on the M5 track grid, and the hub
# column takes what is left at the west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdr_bank"} continue
    if {![regexp {^u_bank_([ns])([0-3])$} [$inst getName] -> side position]} {
        utl::error FLW 1003 "bank instance [$inst getName] is not named u_bank_<n|s><0-3>"
    }
    dict set banks [$inst getName] [list $side $position $inst]
}
if {[dict size $banks] != 8} {
    utl::error FLW 1004 "found [dict size $banks] rdr_bank instances, expected 8"
}
set master [[lindex [dict values $banks] 0 2] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE_HEIGHT)
set middle $::env(TALL_MIDDLE_CHANNEL)

# rows from the south: B-south, B-north, A-south, A-north
set row_y [dict create \
    B-south $core_bottom \
    B-north [expr {$core_bottom + $bank_height + $spine}] \
    A-south [expr {$core_bottom + 2 * $bank_height + $spine + $middle}] \
    A-north [expr {$core_top - $bank_height}]]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set pitch [expr {round(($bank_width + $channel) / $track) * $track}]
set east_x [expr {floor(($core_right - $bank_width) / $track) * $track}]
dict for {name place} $banks {
    lassign $place side position inst
    set spine_name [expr {$position < 2 ? "A" : "B"}]
    set column [expr {$position % 2}]
    set row $spine_name-[expr {$side eq "n" ? "north" : "south"}]
    set x [expr {$east_x - (1 - $column) * $pitch}]
    set orientation [expr {$side eq "n" ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x [dict get $row_y $row]] -orientation $orientation
    utl::info FLW 1005 [format "bank %s: row %s, column %d, position %d, (%.3f, %.3f) %s" $name $row $column $position \
        $x [dict get $row_y $row] $orientation]
}

# the spines, channels and the hub column as placed
proc box_of {name} { [[ord::get_db_block] findInst $name] getBBox }
proc um {value} { ord::dbu_to_microns $value }
foreach {spine_name north south} {A u_bank_n0 u_bank_s0 B u_bank_n2 u_bank_s2} {
    set height [um [expr {[[box_of $north] yMin] - [[box_of $south] yMax]}]]
    if {abs($height - $spine) > 0.001} {
        utl::error FLW 1006 [format "spine %s is %.3f um tall, planned %.3f um" $spine_name $height $spine]
    }
}
set gap [um [expr {[[box_of u_bank_s0] yMin] - [[box_of u_bank_n2] yMax]}]]
if {$gap > 12.0 || $gap < 0} {
    utl::error FLW 1007 [format "middle channel is %.3f um, not within 0 to 12 um" $gap]
}
foreach side {n s} {
    foreach {west east} {0 1 2 3} {
        set width [um [expr {[[box_of u_bank_$side$east] xMin] - [[box_of u_bank_$side$west] xMax]}]]
        if {$width > 12.0 || $width < 0} {
            utl::error FLW 1008 [format "channel between u_bank_%s%s and u_bank_%s%s is %.3f um, over 12 um" $side $west $side $east $width]
        }
    }
    foreach position {1 3} {
        if {[um [[box_of u_bank_$side$position] xMax]] > $core_right} {
            utl::error FLW 1009 "u_bank_$side$position ends beyond the core's east edge at $core_right um"
        }
    }
}
set spine_a [expr {([um [[box_of u_bank_n0] yMin]] + [um [[box_of u_bank_s0] yMax]]) / 2}]
set spine_b [expr {([um [[box_of u_bank_n2] yMin]] + [um [[box_of u_bank_s2] yMax]]) / 2}]
utl::info FLW 905 [format "banks %.3f x %.3f um at a pitch of %.3f um, hub %.3f um wide, spines %.3f um tall at y %.2f and %.2f um (%.2f um apart), middle channel %.3f um" \
    $bank_width $bank_height $pitch [expr {[um [[box_of u_bank_n0] xMin]] - $core_left}] $spine $spine_a $spine_b \
    [expr {$spine_a - $spine_b}] $gap]
