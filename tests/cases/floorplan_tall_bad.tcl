# two bad copies of the tall floorplan: column 0 moved west by 63 M5 pitches,
# so that each column channel is 13.02 um, and u_bank_s2 turned R0
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]

# The origin of a mirrored bank is not its lower left corner, so the bank is
# moved by what its box moved.
proc move {name dx orient} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
    $inst setPlacementStatus $status
}

# column channels
set shift [expr {-63 * $pitch}]
foreach name {u_bank_n0 u_bank_s0 u_bank_n2 u_bank_s2} {
    move $name $shift [[$block findInst $name] getOrient]
}
write_def $::env(CHANNEL_DEF)
foreach name {u_bank_n0 u_bank_s0 u_bank_n2 u_bank_s2} {
    move $name [expr {-$shift}] [[$block findInst $name] getOrient]
}

# orientation
move u_bank_s2 0 R0
write_def $::env(ORIENT_DEF)
