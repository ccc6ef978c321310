# Cells of each level and of the whole design against the plan's sizes, and
# the SLVT share at the top, from the final DEFs. Taps, fill and decap cells
# are not counted, the SRAMs are, and the banks count once for each copy.
# Failures are printed as "size fail:".
proc count_cells {def_file skip} {
    set channel [open $def_file]
    set cells 0
    set slvt 0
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
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
            dict incr masters $master
        }
    }
    close $channel
    list $cells $slvt $masters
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

lassign [count_cells $::env(SIZE_BANK_DEF) {}] bank_cells - -
lassign [count_cells $::env(SIZE_TOP_DEF) rdr_bank] top_cells top_slvt top_masters
set copies [expr {[dict exists $top_masters rdr_bank] ? [dict get $top_masters rdr_bank] : 0}]
if {$copies != 8} {
    fail "the top holds $copies banks, not 8"
}
judge bank $bank_cells $bank_plan
judge top $top_cells $top_plan
judge total [expr {$copies * $bank_cells + $top_cells}] $total_plan

set share [expr {100.0 * $top_slvt / $top_cells}]
puts [format "size top SLVT: %d cells, %.1f%%, at most %s%%" $top_slvt $share $most_slvt]
if {$share > $most_slvt} {
    fail [format "top: SLVT %.1f%% of the cells, over %s%%" $share $most_slvt]
}
puts "size: $failures failures"
