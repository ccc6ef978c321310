# floorplan and scan targets of the tall top, read from its DEF; the settings
# come from the environment (flow/tall_ci.mk)
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_floorplan: $name is not set" }
    return $::env($name)
}

foreach lef [setting CHECK_LEFS] {
    read_lef $lef
}
read_def [setting CHECK_DEF]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "check fail: $text"
    incr failures
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
lassign [setting ASPECT] least most
puts [format "outline %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < $least || $aspect > $most} {
    fail [format "aspect %.3f outside %s to %s" $aspect $least $most]
}

# rows: banks grouped by y from the north, each row's banks from the west
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set rows {}
foreach macro [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $macros] {
    set y [[$macro getBBox] yMin]
    if {[llength $rows] && abs([lindex $rows end 0] - $y) < $dbu} {
        lset rows end 1 [concat [lindex $rows end 1] $macro]
    } else {
        lappend rows [list $y [list $macro]]
    }
}
set plan [setting ROWS]
if {[llength $rows] != [llength $plan]} {
    fail "[llength $rows] bank rows, expected [llength $plan]"
}
set row_boxes {}
foreach row $rows planned $plan {
    if {$row eq "" || $planned eq ""} break
    lassign $planned name orientation
    set members [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [lindex $row 1]]
    set names [lmap macro $members { $macro getName }]
    puts [format "row %s at y %.2f um: %s" $name [um [lindex $row 0]] [join [lmap macro $members { format "%s %s" [$macro getName] [$macro getOrient] }] ", "]]
    if {$names ne [lrange $planned 2 end]} {
        fail "row $name holds $names from the west, expected [lrange $planned 2 end]"
    }
    foreach macro $members {
        if {[$macro getOrient] ne $orientation} {
            fail "[$macro getName] in row $name is [$macro getOrient], expected $orientation"
        }
    }
    dict set row_boxes $name $members
}

# columns: each column's banks at one x, column 0 west of column 1
set columns [setting COLUMNS]
set column_x {}
foreach column $columns {
    set xs [lsort -unique -integer [lmap name $column {
        set inst [$block findInst $name]
        expr {$inst eq "NULL" ? [continue] : [[$inst getBBox] xMin]}
    }]]
    if {[llength $xs] != 1} {
        fail "column of $column stands at [llength $xs] x positions"
    }
    lappend column_x [lindex $xs 0]
}
for {set i 1} {$i < [llength $column_x]} {incr i} {
    if {[lindex $column_x $i] <= [lindex $column_x [expr {$i - 1}]]} {
        fail "column $i is not east of column [expr {$i - 1}]"
    }
}

# channels: between the columns in each row, and the middle channel
lassign [setting CHANNEL] narrowest widest
proc channel {text width} {
    upvar narrowest narrowest widest widest
    puts [format "channel %s: %.2f um" $text $width]
    if {$width < $narrowest || $width > $widest} {
        fail [format "channel %s of %.2f um, expected %s to %s um" $text $width $narrowest $widest]
    }
}
dict for {name members} $row_boxes {
    for {set i 1} {$i < [llength $members]} {incr i} {
        set west [lindex $members [expr {$i - 1}]]
        set east [lindex $members $i]
        channel "[$west getName] to [$east getName]" [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
}
lassign [setting MIDDLE_CHANNEL] upper lower
if {[dict exists $row_boxes $upper] && [dict exists $row_boxes $lower]} {
    set top_edge [tcl::mathfunc::min {*}[lmap macro [dict get $row_boxes $upper] { [$macro getBBox] yMin }]]
    set bottom_edge [tcl::mathfunc::max {*}[lmap macro [dict get $row_boxes $lower] { [$macro getBBox] yMax }]]
    channel "$upper to $lower" [um [expr {$top_edge - $bottom_edge}]]
} else {
    fail "no rows $upper and $lower for the middle channel"
}

# macros: inside the core, apart, on the grid of the column layer, fixed.
# The DEF reader gives a FIXED component as FIRM.
set grid_layer [$tech findLayer [setting GRID_LAYER]]
set pitch [$grid_layer getPitch]
set offset [$grid_layer getOffset]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is not inside the core"
    }
    if {([$box xMin] - $offset) % $pitch} {
        fail [format "%s at x %.3f um is off the %s grid of %.3f um" $name [um [$box xMin]] [$grid_layer getName] [um $pitch]]
    }
    if {[$macro getPlacementStatus] ni {FIXED FIRM}} {
        fail "$name is [$macro getPlacementStatus], not FIXED"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] > 0 && [overlaps $box [$other getBBox]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach macro $macros {
        if {[overlaps [$inst getBBox] [$macro getBBox]]} {
            dict lappend covered [$macro getName] [$inst getName]
        }
    }
}
dict for {name cells} $covered {
    fail "[llength $cells] placed cells lie on $name, first [lindex $cells 0]"
}

# pins: each bank's toward its spine, and each interface on its edge and
# layer. West pins stand between the spines, where the hub is, and north
# pins over the hub column, west of every bank.
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc pin_side {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        return [expr {([$pin yMin] + [$pin yMax]) / 2 < $middle ? "south" : "north"}]
    }
    return none
}
set bank_west [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
set spines {}
foreach {north south} [setting SPINES] {
    if {![dict exists $row_boxes $north] || ![dict exists $row_boxes $south]} {
        fail "no rows $north and $south for a spine"
        continue
    }
    set upper_edge [[lindex [dict get $row_boxes $north] 0] getBBox]
    set lower_edge [[lindex [dict get $row_boxes $south] 0] getBBox]
    set middle [expr {([$upper_edge yMin] + [$lower_edge yMax]) / 2}]
    puts [format "spine %s to %s: %.2f um at y %.2f um" $north $south [um [expr {[$upper_edge yMin] - [$lower_edge yMax]}]] [um $middle]]
    lappend spines $middle
    foreach row [list $north $south] facing {south north} {
        foreach macro [dict get $row_boxes $row] {
            set side [pin_side $macro]
            if {$side ne $facing} {
                fail "[$macro getName] in row $row has its pins to the $side, expected $facing toward its spine"
            }
        }
    }
}
set edges [setting PIN_EDGES]
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {side layer patterns} $edges {
        if {[matches $name $patterns]} {
            set edge $side
            break
        }
    }
    if {$edge eq ""} {
        fail "port $name is on no planned edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set pin_layer [[$box getTechLayer] getName]
            if {$pin_layer ne $layer} {
                fail "port $name is on $pin_layer, not $layer"
            }
            set on_edge [dict create \
                north [expr {[$box yMax] == [$die yMax]}] west [expr {[$box xMin] == [$die xMin]}]]
            if {![dict get $on_edge $edge]} {
                fail "port $name is not on the $edge edge"
            }
            dict lappend spans $edge [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2 : [$box xMax]}]
            if {$edge eq "north" && [$box xMax] > $bank_west} {
                fail [format "port %s at x %.3f um is not west of the banks at %.3f um" $name [um [$box xMax]] [um $bank_west]]
            }
            if {$edge eq "west" && [llength $spines] == 2 && \
                ([$box yMin] < [tcl::mathfunc::min {*}$spines] || [$box yMax] > [tcl::mathfunc::max {*}$spines])} {
                fail [format "port %s at y %.3f um is not between the spines" $name [um [$box yMin]]]
            }
        }
    }
}
dict for {edge along} $spans {
    puts [format "pins %s: %d, from %.2f to %.2f um" $edge [llength $along] \
        [um [tcl::mathfunc::min {*}$along]] [um [tcl::mathfunc::max {*}$along]]]
}

# layers: the flow's top routing layer, no pin above it, and no supply
# wire above the supply layer
set top_layer [setting TOP_LAYER]
if {[setting FLOW_TOP_LAYER] ne $top_layer} {
    fail "the flow routes up to [setting FLOW_TOP_LAYER], expected $top_layer"
}
set top [[$tech findLayer $top_layer] getRoutingLevel]
set supply_top [[$tech findLayer [setting SUPPLY_LAYER]] getRoutingLevel]
puts "layers: signals up to $top_layer, supply up to [setting SUPPLY_LAYER]"
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $supply_top} {
                fail "supply [$net getName] has wires on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

# scan chains: every port of the plan, and each bank chain from its scan_in
# port through the port buffers to its bank and back to its scan_out port.
# The top's own chain is stitched after placement, so it only must not touch
# a bank yet.
proc buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        if {![buffer $inst]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
        foreach in [$inst getITerms] {
            if {[[$in getMTerm] getIoType] eq "INPUT" && [$in getNet] ne "NULL"} {
                return [driver_of [$in getNet]]
            }
        }
    }
    return ""
}
set chain_count [setting CHAINS]
foreach direction {scan_in scan_out} {
    set count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$direction\\\[*"]]
    if {$count != $chain_count} {
        fail "$count $direction ports, expected $chain_count"
    }
}
set bank_chains [setting BANK_CHAINS]
set chain_banks [setting CHAIN_BANKS]
set bank_names [lmap macro $macros { $macro getName }]
for {set k 0} {$k < $chain_count} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
        fail "chain $k has no connected scan_in and scan_out port"
        continue
    }
    set chain_in [sinks [$in_port getNet]]
    set chain_out [driver_of [$out_port getNet]]
    set bank [lindex $chain_banks [expr {$k / $bank_chains}]]
    if {$bank eq ""} {
        foreach pin [concat $chain_in $chain_out] {
            if {[lindex [split $pin /] 0] in $bank_names} {
                fail "chain $k, the top's own, reaches $pin"
            }
        }
        puts "chain $k: the top's own"
        continue
    }
    set bit [expr {$k % $bank_chains}]
    if {[llength $chain_in] != 1 || [lindex $chain_in 0] ne "$bank/scan_in\[$bit\]"} {
        fail "scan_in\[$k\] drives [expr {[llength $chain_in] ? [join $chain_in {, }] : {nothing}}], expected $bank/scan_in\[$bit\]"
    }
    if {$chain_out ne "$bank/scan_out\[$bit\]"} {
        fail "scan_out\[$k\] comes from [expr {$chain_out eq {} ? {nothing} : $chain_out}], expected $bank/scan_out\[$bit\]"
    }
    puts "chain $k: [join $chain_in {, }] to $chain_out"
}

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
