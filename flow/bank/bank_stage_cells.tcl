proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    switch -glob $name {
        TAPCELL* { return tap }
        FILLER* { return fill }
        DECAP* { return decap }
        TIE* { return tie }
        SDF* - DFF* { return flop }
        ICG* { return clock_gate }
        FA* - HA* { return adder }
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock_buffer }
        }
        if {[string match INV* $name]} { return inverter }
        return buffer
    }
    return gate
}

proc vt {name} {
    if {[string match *_SL $name]} { return slvt }
    if {[string match *_L $name]} { return lvt }
    if {[string match *_R $name]} { return rvt }
    return other
}

# cells of the flow's dont-use masters
proc barred {name} {
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set kinds {flop clock_gate clock_buffer buffer inverter adder gate tie}
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]

foreach name $kinds {
    set count($name) 0
    foreach flavour {slvt lvt rvt other} { set mix($name,$flavour) 0 }
}
set total 0
set dont_use 0
set slvt_masters [dict create]
set list_file ""
if {[info exists ::env(CELL_LIST)]} { set list_file [open $::env(CELL_LIST) w] }
foreach inst [$block getInsts] {
    set name [kind $inst]
    if {$name ni $kinds} continue
    set master [[$inst getMaster] getName]
    if {$list_file ne ""} { puts $list_file "[$inst getName] $master $name" }
    set flavour [vt $master]
    incr count($name)
    incr mix($name,$flavour)
    incr total
    if {[barred $master]} { incr dont_use }
    if {$flavour eq "slvt"} { dict incr slvt_masters $master }
}
if {$list_file ne ""} { close $list_file }

set line "stage $stage total $total"
foreach name $kinds { append line " $name $count($name)" }
puts "$line dont_use $dont_use"
foreach flavour {slvt lvt rvt} {
    set line "vt $stage $flavour"
    set sum 0
    foreach name $kinds {
        append line " $name $mix($name,$flavour)"
        incr sum $mix($name,$flavour)
    }
    puts [format "%s all %d share %.2f%%" $line $sum [expr {100.0 * $sum / $total}]]
}
set line "slvt_masters $stage"
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $slvt_masters] {
    append line " $master $number"
}
puts $line
