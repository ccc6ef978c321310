# four chains stitched by location after the first global placement, from
# scan_in[k] through the flops of one stripe of the bank to scan_out[k]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band 5.4

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 910 "only $count scan flops"
}

# stripes of equal count from west to east, each walked in bands from the
# south edge up, the direction turning at every band
set by_x [lsort -real -index 1 $flops]
set ordered {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set bands {}
    foreach flop [lrange $by_x $first $last] {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set walk {}
    set east 1
    foreach row [lsort -integer [dict keys $bands]] {
        set members [lsort -real -index 1 [dict get $bands $row]]
        if {!$east} { set members [lreverse $members] }
        lappend walk {*}[lmap flop $members { lindex $flop 0 }]
        set east [expr {!$east}]
    }
    lappend ordered $walk
}

# a chain must not end on a synchronizer's first stage, whose capture would
# then be unknown at the scan output
proc first_stage {inst} {
    string match *stage1* [$inst getName]
}
set synchronizer_stages 0
foreach walk $ordered {
    foreach inst $walk {
        if {[first_stage $inst]} { incr synchronizer_stages }
    }
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

for {set k 0} {$k < $chains} {incr k} {
    set walk [lindex $ordered $k]
    if {[first_stage [lindex $walk end]]} {
        set walk [linsert [lrange $walk 0 end-2] end [lindex $walk end] [lindex $walk end-1]]
    }

    # scan input
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    [[lindex $walk 0] findITerm SI] connect $net

    # flop to flop, QN into SI, so that the chain inverts at every stage
    for {set i 1} {$i < [llength $walk]} {incr i} {
        set previous [lindex $walk [expr {$i - 1}]]
        set net [net_of $block [$previous findITerm QN] "scan_chain${k}_$i"]
        [[lindex $walk $i] findITerm SI] connect $net
    }

    # scan output, off the tie cell of the RTL, which goes once it drives
    # nothing else
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set inst [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect [net_of $block [[lindex $walk end] findITerm QN] "scan_chain${k}_end"]
    puts "scan chain $k: [llength $walk] flops"
}
puts "scan stitch: $count flops in $chains chains, $synchronizer_stages synchronizer first stages"
