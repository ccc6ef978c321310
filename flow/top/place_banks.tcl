set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

# banks by master and instance name
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdr_bank"} continue
    if {![regexp {^u_bank_([ns])([0-3])$} [$inst getName] -> row position]} {
        utl::error FLW 901 "bank instance [$inst getName] is not named u_bank_<n|s><0-3>"
    }
    dict set banks [$inst getName] [list $row $position $inst]
}
if {[dict size $banks] != 8} {
    utl::error FLW 902 "found [dict size $banks] rdr_bank instances, expected 8"
}

set master [[lindex [dict values $banks] 0 2] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(TOP_CHANNEL)

# rows of banks
# banks stand on the M5 track grid, which their port pins follow, at a pitch
# of a whole number of tracks. The east banks end at the core's east edge and
# the hub column takes what is left at the west. North banks stand flush with
# the core's top edge and south banks with its bottom edge, mirrored about x
# so that every bank's ports face the spine between the rows.
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set pitch [expr {round(($bank_width + $channel) / $track) * $track}]
set east_x [expr {floor(($core_right - $bank_width) / $track) * $track}]
dict for {name place} $banks {
    lassign $place row position inst
    set x [expr {$east_x - (3 - $position) * $pitch}]
    if {$row eq "n"} {
        set y [expr {$core_top - $bank_height}]
        set orientation R0
    } else {
        set y $core_bottom
        set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# check the channels and the spine as placed
foreach name [dict keys $banks] {
    set box($name) [[lindex [dict get $banks $name] 2] getBBox]
}
set spine_bottom [ord::dbu_to_microns [$box(u_bank_s0) yMax]]
set spine_top [ord::dbu_to_microns [$box(u_bank_n0) yMin]]
foreach row {n s} {
    if {[ord::dbu_to_microns [$box(u_bank_${row}3) xMax]] > $core_right} {
        utl::error FLW 903 "u_bank_${row}3 ends beyond the core's east edge at $core_right um"
    }
    for {set position 0} {$position < 3} {incr position} {
        set east u_bank_$row[expr {$position + 1}]
        set gap [ord::dbu_to_microns [expr {[$box($east) xMin] - [$box(u_bank_$row$position) xMax]}]]
        if {$gap > 12.0} {
            utl::error FLW 904 "channel west of $east is $gap um, over 12 um"
        }
    }
}
utl::info FLW 905 [format "banks %.3f x %.3f um at a pitch of %.3f um, hub %.3f um wide, spine %.3f um tall" \
    $bank_width $bank_height $pitch [expr {[ord::dbu_to_microns [$box(u_bank_n0) xMin]] - $core_left}] \
    [expr {$spine_top - $spine_bottom}]]
