# constraints, macros and supplies of a placed bank; every failure is
# printed as "ci fail:" and counted in the last line
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0
proc fail {text} {
    global failures
    puts "ci fail: $text"
    incr failures
}

# constraints
# The committed SDC is read again in each mode, so that a name that matches
# nothing is told (STA-0363 to STA-0366 in the log) and every endpoint is
# held. In shift mode the clock gates are open by case analysis, which the
# timer takes as a stopped clock, so that mode is read for its names only.
foreach check_mode {flow func shift} {
    unset -nocomplain ::SIGNOFF_MODE
    if {$check_mode ne "flow"} {
        set ::SIGNOFF_MODE $check_mode
    }
    puts "== constraints, $check_mode"
    read_sdc $::env(BANK_SDC)
    if {$check_mode eq "shift"} continue
    estimate_parasitics -placement
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops }
    puts $report
    if {[regexp {Warning} $report]} {
        fail "check_setup in mode $check_mode"
    }
}

# macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
set track_sets {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {![dict exists $track_sets [$layer getName]]} {
            set tracks [$block findTrackGrid $layer]
            set grid [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]
            dict set track_sets [$layer getName] [dict create {*}[concat {*}[lmap value $grid { list $value 1 }]]]
        }
        set box [$iterm getBBox]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $track_sets [$layer getName] $centre]} {
            fail "pin [$inst getName]/[$mterm getName] is off the [$layer getName] tracks"
            break
        }
    }
}
puts "== macros: [llength $macros] checked"

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# before detailed placement the cells stand off the rows, so only the grid
# itself is checked
set grid_options {}
if {![string match 3_5* $::env(CHECK_STAGE)] && ![string match 3_place $::env(CHECK_STAGE)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_options } message]} {
        fail "power grid of $net: $message"
    }
}

puts "ci: $failures failures"
