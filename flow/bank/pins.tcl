# every port on the south edge, facing the spine, in the order of the data
# flow from west to east
set groups {
    {inst_req_*}
    {inst_rsp_*}
    {perm_req_*}
    {perm_rsp_*}
    {upd_*}
    {clk rst_n scan_en scan_in* scan_out*}
}

set block [ord::get_db_block]
set ordered {}
foreach patterns $groups {
    set members {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend members [$bterm getName]
                break
            }
        }
    }
    lappend ordered $members
}

# pins on M5 tracks, spread evenly, with a gap between interfaces
set layer M5
set pitch 0.048
set offset 0.012
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu + 3.0}]
set right [expr {double([$die xMax]) / $dbu - 3.0}]
set gap_tracks 24
set count [llength [concat {*}$ordered]]
set free_tracks [expr {int(($right - $left) / $pitch) - $gap_tracks * ([llength $ordered] - 1)}]
set step [expr {max(2, $free_tracks / $count)}]

set track [expr {int(ceil(($left - $offset) / $pitch))}]
set bottom [expr {double([$die yMin]) / $dbu}]
foreach members $ordered {
    foreach name $members {
        place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $bottom] -force_to_die_boundary
        incr track $step
    }
    incr track $gap_tracks
}
puts "pins: $count on $layer, every [expr {$step * $pitch}] um"
