# Channels of the tall outline from the final DEF and the bank's LEF: the
# channel between the two columns in each row, the middle channel between
# the spines' row pairs, and the two spines. A channel over the plan's width
# fails, printed as "channel fail:".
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
proc fail {message} {
    upvar failures failures
    puts "channel fail: $message"
    incr failures
}
if {[dict size $banks] != 8} {
    fail "[dict size $banks] banks placed, not 8"
    puts "channel: $failures failures"
    exit 0
}
proc x_of {name} { upvar banks banks; lindex [dict get $banks $name] 0 }
proc y_of {name} { upvar banks banks; lindex [dict get $banks $name] 1 }

set widest $::env(CHANNEL_WIDEST)
set widths {}
foreach side {n s} {
    foreach {west east} {0 1 2 3} {
        set gap [expr {[x_of u_bank_$side$east] - [x_of u_bank_$side$west] - $width}]
        lappend widths $gap
        if {$gap > $widest || $gap < 0} {
            fail [format "u_bank_%s%s to u_bank_%s%s is %.3f um, plan at most %s um" $side $west $side $east $gap $widest]
        }
    }
}
set middle [expr {[y_of u_bank_s0] - [y_of u_bank_n2] - $height}]
if {$middle > $widest || $middle < 0} {
    fail [format "the middle channel, u_bank_n2 to u_bank_s0, is %.3f um, plan at most %s um" $middle $widest]
}
set spine_a [expr {[y_of u_bank_n0] - [y_of u_bank_s0] - $height}]
set spine_b [expr {[y_of u_bank_n2] - [y_of u_bank_s2] - $height}]
puts [format "channel: %d column channels %.3f to %.3f um, middle channel %.3f um, banks from x = %.3f um, spines %.3f and %.3f um" \
    [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $middle [x_of u_bank_n0] $spine_a $spine_b]
puts "channel: $failures failures"
