source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# wires: extracted once routed, else the global routes or the placement
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# paths
foreach corner $::env(CORNERS) {
    puts "\n== setup, $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout capacitance slew} -digits 1
    puts "\n== hold, $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1
}
puts "\n== limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "\n== constraints"
check_setup -verbose

# cells, area and Vt mix, banks apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* $name]
        || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
}

puts "\n== summary"
set line [format "stage %s wns %.1f tns %.1f hold %.1f cells %d area %.1f slvt %.1f lvt %.1f rvt %.1f" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $cell_area \
    [expr {100.0 * [dict get $flavours SL] / $cells}] \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}]]
foreach corner $::env(CORNERS) {
    append line [format " %s %.1f/%.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $line
