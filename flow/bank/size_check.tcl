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
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [string match DECAP* $name]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "size %s: %d cells, utilization %.1f%%, SLVT %.1f%% (%d cells)" \
    $::env(CHECK_STAGE) $cells $utilization $share $slvt]

if {$cells > $most_cells} {
    fail "$cells cells, over $most_cells"
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%%, not within %s points of %s%%" $utilization $utilization_tolerance $utilization_target]
}
if {$share > $most_slvt} {
    fail [format "SLVT %.1f%% of the cells, over %s%%" $share $most_slvt]
}
puts "size: $failures failures"
