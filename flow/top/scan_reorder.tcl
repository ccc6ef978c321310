# Each chain keeps its flops but is stitched again by clock, as in the bank.
# A clk chain of the top ends at the scan input of a bank, and the pclk chain
# keeps its last flop, which the apb reset clears. The flops of one
# leaf net of the tree follow each other, so that a link shares its clock path
# up to the last wire, and the leaf nets follow in the order of their arrival
# at the fast corner, latest first, so that a link between them never
# launches from a flop clocked earlier than the one that captures. Leaf nets
# whose arrivals lie within one step, and the flops of a leaf net, are walked
# by location in bands from the south edge up, the direction turning at every
# band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(SCAN_ARRIVAL_STEP)
set band 5.4
set scene fast

proc chain_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]])} {
            lappend stops $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend stops {*}[chain_stops [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops $bterm }
    }
    return $stops
}

proc walk_key {x y dbu band} {
    set row [expr {int($y / $dbu / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

proc arrival {inst scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/CLK] }
    if {![regexp {\(p?clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        utl::error FLW 931 "no clock arrival at [$inst getName]"
    }
    expr {($early + $late) / 2}
}

estimate_parasitics -placement
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set moved 0
for {set k 0} {$k < $chains} {incr k} {

    # trace the chain as it stands
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
    set net $head
    set flops {}
    while 1 {
        set stops [chain_stops $net]
        if {[llength $stops] != 1} {
            utl::error FLW 932 "chain $k branches or breaks after [llength $flops] flops"
        }
        set stop [lindex $stops 0]
        if {[string match *dbBTerm* $stop] || [[[$stop getInst] getMaster] isBlock]} break
        set flop [$stop getInst]
        if {![llength $flops]} { set head [$stop getNet] }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail_net $net
    # The chain's end is moved at its own pin. A buffer ahead of it can also
    # drive function, since the end flop's output often feeds a bank port.
    set tail [lindex [chain_stops $tail_net] 0]

    # order by leaf net and arrival step
    set groups {}
    foreach flop $flops {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        set placed {}
        foreach flop $members {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_arrival [expr {$sum_arrival + [arrival $flop $scene]}]
            lappend placed [concat [walk_key $x $y $dbu $band] [list $flop]]
        }
        set count [llength $members]
        set slot [expr {-int(floor($sum_arrival / $count / $step))}]
        set walked [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $placed]] { lindex $entry 2 }]
        lappend keyed [concat $slot [walk_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $dbu $band] [list $walked]]
    }
    set ordered [concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] { lindex $entry 3 }]]
    set last [lsearch -glob [lmap flop $ordered { $flop getName }] $::env(SCAN_CHAIN_END)]
    if {$last >= 0} {
        set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }

    # stitch again
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    [[lindex $ordered 0] findITerm SI] connect $head
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set previous [[lindex $ordered [expr {$i - 1}]] findITerm QN]
        if {[$previous getNet] eq "NULL"} {
            $previous connect [odb::dbNet_create $block "scan_chain${k}_$i"]
        }
        [[lindex $ordered $i] findITerm SI] connect [$previous getNet]
    }
    set last [[lindex $ordered end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "scan_chain${k}_end"]
    }
    if {[$last getNet] ne $tail_net} {
        $tail disconnect
        $tail connect [$last getNet]
    }
    foreach old $flops new $ordered {
        if {$old ne $new} { incr moved }
    }
    puts "scan reorder: chain $k, [llength $ordered] flops"
}

# buffers and inverters left driving nothing, spare cells apart
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend idle $inst $net
        }
    }
    if {![llength $idle]} break
    foreach {inst net} $idle {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}

utl::info FLW 933 "scan reorder: $moved chain positions changed, $removed idle buffers removed"
