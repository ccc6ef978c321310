# Channels between neighbouring banks of each row, and the hub and spine they
# leave, from the final DEF and the bank's LEF. A channel over the plan's
# width fails, printed as "channel fail:".
set channel [open $::env(CHANNEL_LEF)]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $::env(CHANNEL_LEF)"
}

set channel [open $::env(CHANNEL_DEF)]
set text [read $channel]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
set banks {}
foreach {- name x y} [regexp -all -inline -- {-\s+(u_bank_[ns][0-3])\s+rdr_bank\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
    dict set banks $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set failures 0
if {[dict size $banks] != 8} {
    puts "channel fail: [dict size $banks] banks placed, not 8"
    incr failures
}

set widest $::env(CHANNEL_WIDEST)
set widths {}
foreach row {n s} {
    for {set position 1} {$position < 4} {incr position} {
        set west u_bank_$row[expr {$position - 1}]
        set east u_bank_$row$position
        if {![dict exists $banks $west] || ![dict exists $banks $east]} continue
        set gap [expr {[lindex [dict get $banks $east] 0] - [lindex [dict get $banks $west] 0] - $width}]
        lappend widths $gap
        if {$gap > $widest || $gap < 0} {
            puts [format "channel fail: %s to %s is %.3f um, plan at most %s um" $west $east $gap $widest]
            incr failures
        }
    }
}
if {[dict exists $banks u_bank_n0] && [dict exists $banks u_bank_s0]} {
    set spine [expr {[lindex [dict get $banks u_bank_n0] 1] - [lindex [dict get $banks u_bank_s0] 1] - $height}]
    puts [format "channel: %d channels %.3f to %.3f um, banks from x = %.3f um, spine %.3f um" [llength $widths] \
        [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] [lindex [dict get $banks u_bank_n0] 0] $spine]
}
puts "channel: $failures failures"
