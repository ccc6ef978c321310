# cells (SRAMs counted, taps, fill and decaps not), utilization of the core
# by cells, taps and SRAMs, and the share of SLVT cells
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SIZE_LIMITS) most_cells utilization_target utilization_tolerance most_slvt
set failures 0
proc fail {text} {
    global failures
    puts "size fail: $text"
    incr failures
}

set cells 0
set slvt 0
set spares 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [string match DECAP* $name]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match spare_* [$inst getName]]} { incr spares }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "size %s: %d cells, utilization %.1f%%, SLVT %.1f%% (%d cells)" \
    $::env(CHECK_STAGE) $cells $utilization $share $slvt]

# the limit holds the design's cells, the spares apart
puts [format "size spares: %d cells, %d without them" $spares [expr {$cells - $spares}]]
if {$cells - $spares > $most_cells} {
    fail "[expr {$cells - $spares}] cells without the spares, over $most_cells"
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, not within %s points of %s%%" $utilization $utilization_tolerance $utilization_target]
}
if {$share > $most_slvt} {
    fail [format "SLVT %.1f%% of the cells, over %s%%" $share $most_slvt]
}
# Cells of the flow's dont-use masters that the layout put in: for each
# master on the list (SIZE_DONT_USE), the cells over the count that the
# synthesized netlist holds (SIZE_SYNTH_NETLIST), which was made under a
# list of its own. At most SIZE_DONT_USE_ALLOWED of them may stand.
set patterns $::env(SIZE_DONT_USE)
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
set laid {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [regexp {^(DECAP|TAPCELL|FILLER)} $name]} continue
    # the spare cells' masters are the spare-cell check's to judge
    if {[string match spare_* [$inst getName]]} continue
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            dict incr laid $name
            break
        }
    }
}
# The clock tree's hook swaps every synthesized clock gate to the tree's
# flavour (CLOCK_GATE_CELL), which the list bars to the tool's own repairs:
# each pair of SIZE_DONT_USE_SWAPS gives such a master and the pattern of the
# synthesized masters that it stands for.
set swaps {}
if {[info exists ::env(SIZE_DONT_USE_SWAPS)]} {
    set swaps $::env(SIZE_DONT_USE_SWAPS)
}
proc synthesized_count {name} {
    global synthesized swaps
    set count [expr {[dict exists $synthesized $name] ? [dict get $synthesized $name] : 0}]
    foreach {swapped pattern} $swaps {
        if {$name ne $swapped} continue
        dict for {master number} $synthesized {
            if {$master ne $name && [string match $pattern $master]} {
                incr count $number
            }
        }
    }
    return $count
}
set added 0
set by_master {}
dict for {name count} $laid {
    set extra [expr {$count - [synthesized_count $name]}]
    if {$extra > 0} {
        incr added $extra
        lappend by_master [list $name $extra]
    }
}
set by_master [lsort -integer -decreasing -index 1 $by_master]
puts [format "size dont-use: %d cells of the flow's dont-use masters put in by the layout%s" $added \
    [expr {$added ? " ([join [lmap pair [lrange $by_master 0 5] {join $pair " "}] {, }])" : ""}]]
if {$added > $::env(SIZE_DONT_USE_ALLOWED)} {
    fail "$added cells of the flow's dont-use masters, over $::env(SIZE_DONT_USE_ALLOWED)"
}
puts "size: $failures failures"
