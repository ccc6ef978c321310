# supply grid of the tall outline
# The strip's grid, M1 to M9 with the bank grid over each bank, whose M8
# straps stand 5.4 um apart from the die's origin and put a VSS strap over
# the VSS pins of both rows of a spine. Those pins lie at the same offset
# from every spine's rows, so the straps serve every spine when the spines
# stand a whole number of M8 pitches apart; the outline's middle channel is
# chosen for that, and it is checked here on the placed banks.
source [file join [file dirname [info script]] spines.tcl]
set pitch 5.4
set spines [tall_spines]
set first [lindex [dict get $spines A] 0]
dict for {name spine} $spines {
    set offset [expr {[lindex $spine 0] - $first}]
    set steps [expr {$offset / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        utl::error FLW 1011 [format "tall grid: spine %s stands %.3f um from spine A, not a whole number of %.1f um M8 pitches" \
            $name $offset $pitch]
    }
    utl::info FLW 1012 [format "tall grid: spine %s, %.2f to %.2f um, %.0f M8 pitches from spine A" $name \
        [lindex $spine 0] [lindex $spine 1] $steps]
}
source [file join [file dirname [info script]] .. top pdn.tcl]
