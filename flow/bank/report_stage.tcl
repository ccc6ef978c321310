source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# wires: extracted once routed, global routes, or the placement
if {![string match 3_* $stage]} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match 5_1_* $stage]} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# paths
foreach corner $::env(CORNERS) {
    puts "\n== setup, $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout capacitance} -digits 1
    puts "\n== hold, $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1
}
puts "\n== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "\n== constraints"
check_setup -verbose

# scan enable tree: buffers from the port to the scan flops and clock gates
set block [ord::get_db_block]
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
set sinks 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : "-"}
        }] -]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
    }
    set level $next
    incr depth
}
puts "\n== scan enable: $sinks pins behind $buffers buffers, $depth levels, largest fanout $widest"

# cells, area and Vt mix
set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "\n== summary"
puts [format "stage %s wns %.1f tns %.1f hold %.1f cells %d taps %d area %.1f utilization %.1f slvt %.1f lvt %.1f rvt %.1f" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $cells $taps $cell_area $utilization \
    [expr {100.0 * [dict get $flavours SL] / $cells}] \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}]]
