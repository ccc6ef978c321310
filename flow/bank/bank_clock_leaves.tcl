set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# flops under each clock net: leaves after the tree, gated groups before it
set sizes {}
set spans {}
set drivers [dict create]
foreach net [$block getNets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_flop $inst] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set box [$inst getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] == 0} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend sizes [llength $xs]
    lappend spans [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set driver [driver_of $net]
    if {$driver ne "NULL"} { dict incr drivers [[[$driver getInst] getMaster] getName] }
}
set sizes [lsort -integer $sizes]
set full 0
foreach size $sizes { if {$size == [lindex $sizes end]} { incr full } }
puts [format "leaves %s: %d nets, flops a net least %d, median %d, most %d (%d nets), span median %.1f um" \
    $stage [llength $sizes] [lindex $sizes 0] [median $sizes] [lindex $sizes end] $full [median $spans]]
puts "leaf drivers $stage: [lsort -stride 2 -index 1 -integer -decreasing $drivers]"

# scan hops, through any buffers, between flops of one clock net or of two
set within 0
set across 0
set across_holds 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    set holds 0
    set source NULL
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[is_flop $cell]} {
            set source $cell
            break
        }
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
        if {[regexp {(^|/)hold[0-9]+$} [$cell getName]]} { incr holds }
        set net [[$cell findITerm A] getNet]
    }
    if {$source eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet]} {
        incr within
    } else {
        incr across
        incr across_holds $holds
    }
}
puts "scan hops $stage: $within within a clock net, $across across two, $across_holds hold buffers on these"

# hold buffers by the pin that they feed
set feeds [dict create]
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set kind other
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {(^|/)hold[0-9]+$} [$load getName]]} {
            set kind "hold buffer"
        } elseif {[is_flop $load]} {
            set kind "flop [[$iterm getMTerm] getName]"
        }
    }
    dict incr feeds $kind
}
puts "hold buffers $stage: [lsort -stride 2 -index 1 -integer -decreasing $feeds]"
