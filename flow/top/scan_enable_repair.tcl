# Scan enable repair on the routed top, after the detailed route and the
# route repair.
#
# The constraints hold scan_en at 0 in func, so no repair of the flow sees
# the slew on its tree, and on the routed wires a leaf buffer of the tree
# can give the scan flops more than their 320 ps in shift. With the case
# taken off, each buffer or inverter of the tree whose loads see more than
# SCAN_ENABLE_SLEW_AIM (ps, on the flow's extraction) is made the smallest
# cell of its kind that brings them under it, from the leaves' drivers up.
# The fill is taken out for the legalizer and put back, and the nets of every
# cell that changed or moved are routed again.
utl::info FLW 970 "scan enable repair: extraction of the routed top"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set enable_spef $::env(RESULTS_DIR)/scan_enable_repair.spef
write_spef $enable_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $enable_spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set enable_aim $::env(SCAN_ENABLE_SLEW_AIM)

# sizes of each kind, weakest first, in the flow's Vt
set enable_ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# buffers and inverters fed from the scan_en port, parents first
proc enable_tree {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)x} $master]} continue
            lappend found $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend nets $out
            }
        }
    }
    return $found
}

# worst slew at the loads of a tree cell's output
proc enable_load_slew {inst} {
    set worst 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc enable_worst {tree} {
    set worst 0
    foreach inst $tree {
        set worst [expr {max($worst, [enable_load_slew $inst])}]
    }
    return $worst
}

set block [ord::get_db_block]
set tree [enable_tree]
set before [enable_worst $tree]
set resized {}
global_route -start_incremental

# size up, the drivers of the leaves first, then their parents as their
# loads grew
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach inst [lreverse $tree] {
        if {[enable_load_slew $inst] <= $enable_aim} continue
        set master [[$inst getMaster] getName]
        regexp {^(BUF|INV)(x[0-9]+f?)_(.*)$} $master -> kind size suffix
        set ladder [dict get $enable_ladders $kind]
        set start [lsearch -exact $ladder $kind$size]
        if {$start < 0} {
            utl::warn FLW 971 "scan enable repair: [$inst getName] is a $master, which has no place in its ladder"
            continue
        }
        foreach step [lrange $ladder [expr {$start + 1}] end] {
            set cell [get_lib_cells -quiet */${step}_$suffix]
            if {![llength $cell]} continue
            replace_cell [$inst getName] [get_name [lindex $cell 0]]
            dict set resized [$inst getName] $master
            incr changed
            if {[enable_load_slew $inst] <= $enable_aim} break
        }
    }
    if {!$changed} break
}
set after [enable_worst $tree]

# legal places for the larger cells, with the fill taken out and put back
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
if {[dict size $resized]} {
    remove_fillers
    detailed_placement
    check_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# route again the nets of the cells that changed or moved
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {![dict exists $resized $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[dict size $rerouted]} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/scan_enable_repair_drc.rpt -verbose 1
}
utl::info FLW 972 [format "scan enable repair: worst slew %.1f ps before, %.1f after sizing, aim %s; %d cells sized, %d nets routed again" \
    $before $after $enable_aim [dict size $resized] [dict size $rerouted]]
dict for {name master} $resized {
    utl::info FLW 973 "scan enable repair: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
file delete $enable_spef
set_case_analysis 0 [get_ports scan_en]
