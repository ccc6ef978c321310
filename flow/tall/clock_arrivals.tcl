# Clock arrival of the tall outline's groups at one corner and in one mode,
# for the run record's table, midway between early and late at rising
# edges, with each bank's registers taken at its clk pin plus the insertion
# delay that its Liberty view gives.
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
    puts "arrival fail: $text"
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

# arrivals by group: the hub's own registers, the ingress registers, each
# position's stations and each bank's registers, with the stations' common
# arrival, which the hub is aimed at
set groups [dict create hub {} ingress {}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match u_apb/* $name] || [string match spare_* $name]} continue
    set time [arrival $name/CLK]
    if {$time eq ""} continue
    if {[regexp {^u_tap([0-3])/} $name -> position]} {
        dict lappend groups station$position $time
    } elseif {[string match u_ingress.* $name]} {
        dict lappend groups ingress $time
    } else {
        dict lappend groups hub $time
    }
}
foreach group {hub ingress station0 station1 station2 station3} {
    if {![dict exists $groups $group] || ![llength [dict get $groups $group]]} {
        fail "$corner $mode: no clk arrival in group $group"
        puts "arrival: $failures failures"
        return
    }
}
proc line {corner mode group times} {
    set sorted [lsort -real $times]
    puts [format "arrival %s %s %-9s %7.1f ps, %4d registers, %.1f to %.1f ps" $corner $mode $group [mean $times] \
        [llength $times] [lindex $sorted 0] [lindex $sorted end]]
}
foreach group {hub ingress} {
    line $corner $mode $group [dict get $groups $group]
}
set common {}
for {set position 0} {$position < 4} {incr position} {
    set times [dict get $groups station$position]
    line $corner $mode station$position $times
    lappend common [mean $times]
    foreach row {n s} {
        set bank u_bank_$row$position
        set pin [arrival $bank/clk]
        if {$pin eq ""} {
            fail "$corner $mode: no clock arrival at $bank/clk"
            continue
        }
        set inside [insertion [get_property [sta::find_pin $bank/clk] slew_max]]
        puts [format "arrival %s %s %-9s %7.1f ps, pin %.1f ps and %.1f ps inside" $corner $mode $bank \
            [expr {$pin + $inside}] $pin $inside]
    }
}
set stations [mean $common]
puts [format "arrival %s %s: stations' common arrival %.1f ps, hub %+.1f ps from it, ingress %+.1f ps from the hub" \
    $corner $mode $stations [expr {[mean [dict get $groups hub]] - $stations}] \
    [expr {[mean [dict get $groups ingress]] - [mean [dict get $groups hub]]}]]
puts "arrival: $failures failures"
