# Cells of each level and of the whole design against the plan's sizes, and
# the SLVT share at the top, from the final DEFs. Taps, fill and decap cells
# are not counted, the SRAMs are, and the banks count once for each copy.
# Failures are printed as "size fail:".
proc count_cells {def_file skip} {
    set channel [open $def_file]
    set cells 0
    set slvt 0
    set spares 0
    set masters {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || $master in $skip} {
                dict incr masters $master
                continue
            }
            if {[string match spare_* $name]} {
                incr spares
                continue
            }
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
            dict incr masters $master
        }
    }
    close $channel
    list $cells $slvt $masters $spares
}

lassign $::env(SIZE_PLAN) bank_plan top_plan total_plan
set tolerance $::env(SIZE_TOLERANCE)
set most_slvt $::env(SIZE_SLVT)
set failures 0
proc fail {text} {
    global failures
    puts "size fail: $text"
    incr failures
}
proc judge {level cells plan} {
    global tolerance
    set over [expr {100.0 * ($cells - $plan) / $plan}]
    puts [format "size %s: %d cells, plan %d, %+.1f%%" $level $cells $plan $over]
    if {$over > $tolerance} {
        fail [format "%s: %d cells, %.1f%% over the plan's %d" $level $cells $over $plan]
    }
}

# the spare cells are counted apart, and the plan holds none
lassign [count_cells $::env(SIZE_BANK_DEF) {}] bank_cells - - bank_spares
lassign [count_cells $::env(SIZE_TOP_DEF) rdr_bank] top_cells top_slvt top_masters top_spares
set copies [expr {[dict exists $top_masters rdr_bank] ? [dict get $top_masters rdr_bank] : 0}]
if {$copies != 8} {
    fail "the top holds $copies banks, not 8"
}
judge bank $bank_cells $bank_plan
judge top $top_cells $top_plan
judge total [expr {$copies * $bank_cells + $top_cells}] $total_plan
puts [format "size spares: bank %d, top %d, total %d; with them bank %d, top %d, total %d cells" \
    $bank_spares $top_spares [expr {$copies * $bank_spares + $top_spares}] [expr {$bank_cells + $bank_spares}] \
    [expr {$top_cells + $top_spares}] [expr {$copies * ($bank_cells + $bank_spares) + $top_cells + $top_spares}]]

set share [expr {100.0 * $top_slvt / $top_cells}]
puts [format "size top SLVT: %d cells, %.1f%%, at most %s%%" $top_slvt $share $most_slvt]
if {$share > $most_slvt} {
    fail [format "top: SLVT %.1f%% of the cells, over %s%%" $share $most_slvt]
}
# cells of the top's dont-use masters (SIZE_DONT_USE) that the layout put
# in: for each master on the list, the cells over the count that the
# synthesized netlist (SIZE_SYNTH_NETLIST) holds, which was made under a
# list of its own; at most SIZE_DONT_USE_ALLOWED may stand
set synthesized {}
set channel [open $::env(SIZE_SYNTH_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> master]} {
        dict incr synthesized $master
    }
}
close $channel
if {![dict size $synthesized]} {
    fail "no cell read from $::env(SIZE_SYNTH_NETLIST)"
}
set added 0
set by_master {}
dict for {name count} $top_masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set listed 0
    foreach pattern $::env(SIZE_DONT_USE) {
        if {[string match $pattern $name]} {
            set listed 1
            break
        }
    }
    if {!$listed} continue
    set extra [expr {$count - ([dict exists $synthesized $name] ? [dict get $synthesized $name] : 0)}]
    if {$extra > 0} {
        incr added $extra
        lappend by_master [list $name $extra]
    }
}
set by_master [lsort -integer -decreasing -index 1 $by_master]
puts [format "size top dont-use: %d cells of the top's dont-use masters put in by the layout%s" $added \
    [expr {$added ? " ([join [lmap pair [lrange $by_master 0 5] {join $pair " "}] {, }])" : ""}]]
if {$added > $::env(SIZE_DONT_USE_ALLOWED)} {
    fail "top: $added cells of the top's dont-use masters, over $::env(SIZE_DONT_USE_ALLOWED)"
}
puts "size: $failures failures"
