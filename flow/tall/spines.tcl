# The spines of the tall outline, found from the placed banks: position p's
# spine lies between u_bank_s<p>'s north edge and u_bank_n<p>'s south edge,
# and positions whose spines span the same rows share a spine. The spines
# are named A, B, ... from the north.
#
# tall_spines gives a dict: spine name -> {bottom top left right positions},
# in um, left and right spanning the spine's banks.
proc tall_spines {} {
    set block [ord::get_db_block]
    set found {}
    for {set position 0} {$position < 4} {incr position} {
        set north [$block findInst u_bank_n$position]
        set south [$block findInst u_bank_s$position]
        if {$north eq "NULL" || $south eq "NULL"} {
            error "tall spines: no bank pair at position $position"
        }
        set bottom [ord::dbu_to_microns [[$south getBBox] yMax]]
        set top [ord::dbu_to_microns [[$north getBBox] yMin]]
        if {$top <= $bottom} {
            error "tall spines: u_bank_n$position is not north of u_bank_s$position"
        }
        set left [ord::dbu_to_microns [[$north getBBox] xMin]]
        set right [ord::dbu_to_microns [[$north getBBox] xMax]]
        set key [format "%.3f %.3f" $bottom $top]
        if {[dict exists $found $key]} {
            lassign [dict get $found $key] - - old_left old_right positions
            dict set found $key [list $bottom $top [expr {min($left, $old_left)}] [expr {max($right, $old_right)}] \
                [concat $positions $position]]
        } else {
            dict set found $key [list $bottom $top $left $right [list $position]]
        }
    }
    set spines {}
    set names {A B C D}
    set index 0
    foreach key [lsort -decreasing -real -index 0 [dict keys $found]] {
        dict set spines [lindex $names $index] [dict get $found $key]
        incr index
    }
    return $spines
}

# the spine that holds a position
proc tall_spine_of {spines position} {
    dict for {name spine} $spines {
        if {$position in [lindex $spine 4]} { return $name }
    }
    error "tall spines: position $position is on no spine"
}
