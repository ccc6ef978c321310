source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
estimate_parasitics -placement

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

# cells, area and Vt mix, banks apart
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

puts "\n== summary"
puts [format "stage 3_place wns %.1f tns %.1f hold %.1f cells %d area %.1f slvt %.1f lvt %.1f rvt %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $cell_area \
    [expr {100.0 * [dict get $flavours SL] / $cells}] \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}]]

write_def $::env(DEF_FILE)
