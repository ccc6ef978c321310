# Clock arrival at one corner and in one mode, each loaded alone. Each bank
# is clocked at its clk pin ahead of the top by its own insertion delay, which
# its Liberty view gives, so the bank's port registers should see the clock
# when the spine station of their position does. Arrivals are midway between
# early and late, at rising edges. Failures are printed as "clock fail:".
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
set mode $::env(CHECK_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
set failures 0
proc fail {text} {
    global failures
    puts "clock fail: $text"
    incr failures
}
proc arrival {name} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [sta::find_pin $name] }
    if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# insertion delay of the bank: its longest clock tree path, at the slew that
# reaches its clk pin, which the view gives by input transition
set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *rdr_bank*]
set channel [open $view]
set text [read $channel]
close $channel
set clock_pin [string range $text [string first {pin("clk")} $text] end]
proc insertion {slew} {
    global text clock_pin
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $clock_pin -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set start [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"} [string range $text $start end] -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set low [lindex $index $i-1]
    set high [lindex $index $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}
}
if {[insertion 0] <= 0} {
    fail "$corner: [file tail $view] gives no clock tree path for clk, so the bank's registers are taken at its pin"
}

# top registers, the spine stations by position
set registers {}
set stations {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set time [arrival $name/CLK]
    if {$time eq ""} continue
    lappend registers $time
    if {[regexp {^u_tap([0-3])/} $name -> position]} {
        dict lappend stations $position $time
    }
}
if {[llength $registers] < 1000 || [dict size $stations] != 4} {
    fail "$corner $mode: clk reaches [llength $registers] top registers and stations at [dict size $stations] positions"
    puts "clock skew: $failures failures"
    return
}
set sorted [lsort -real $registers]
puts [format "clock insertion %s %s: %d top registers, %.1f to %.1f ps, mean %.1f ps" \
    $corner $mode [llength $registers] [lindex $sorted 0] [lindex $sorted end] [mean $registers]]

# banks against their stations
set period [get_property [get_clocks clk] period]
set bound [expr {max(0.05 * $period, 30.0)}]
for {set position 0} {$position < 4} {incr position} {
    set times [lsort -real [dict get $stations $position]]
    set station [mean $times]
    foreach row {n s} {
        set bank u_bank_$row$position
        set pin [arrival $bank/clk]
        if {$pin eq ""} {
            fail "$corner $mode: no clock arrival at $bank/clk"
            continue
        }
        set inside [insertion [get_property [sta::find_pin $bank/clk] slew_max]]
        set offset [expr {$pin + $inside - $station}]
        puts [format "clock position %d %s %s: station %.1f ps (%.1f to %.1f), %s pin %.1f ps and registers %.1f ps, offset %+.1f ps" \
            $position $corner $mode $station [lindex $times 0] [lindex $times end] $bank $pin [expr {$pin + $inside}] $offset]
        if {abs($offset) > $bound} {
            fail [format "%s %s: %s registers %+.1f ps from station %d, bound %.1f ps" $corner $mode $bank $offset $position $bound]
        }
    }
}
puts "clock skew: $failures failures"
