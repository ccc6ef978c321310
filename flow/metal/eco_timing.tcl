# timing of the ECO bank on the flow's own extraction, one corner a session:
# setup at the slow corner, hold at the fast one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef

# the constraints after the parasitics, since their port budgets take the
# mean clock arrival when they are read
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(METAL_MAP)

set corner $::env(CORNERS)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set block [ord::get_db_block]

set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
puts [format "metal timing %s %s: worst %.1f ps, total negative %.1f ps" $corner $kind [expr {$worst * 1e12}] [expr {$total * 1e12}]]

# endpoints that the change feeds
set endpoints {}
foreach row $metal_gates {
    if {[lindex $row 1] eq "-"} { lappend endpoints "[lindex $row 0]/D" }
}
foreach row $metal_rewired {
    lappend endpoints "[lindex $row 0]/[lindex $row 1]"
}
set fails 0
foreach endpoint $endpoints {
    if {[$block findInst [file dirname $endpoint]] eq "NULL"} {
        puts "metal timing fail: no instance for $endpoint"
        incr fails
        continue
    }
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $check]
    if {$path eq ""} {
        puts "metal timing fail: no path to $endpoint"
        incr fails
        continue
    }
    set slack [get_property $path slack]
    puts [format "metal timing %s %s %s: %.1f ps" $corner $kind $endpoint $slack]
    if {$slack < 0} { incr fails }
}
if {$worst < 0} { incr fails }

# slew and load limits on the nets whose pins changed
if {[info exists ::env(METAL_CHANGED)]} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set limits [sta::redirect_string_end]
    set file [open $::env(METAL_CHANGED)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    set limit_misses 0
    foreach name $names {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
            if {[regexp -line "^[regsub -all {[][$\\.]} [get_full_name $pin] {\\&}]\\s" $limits]} {
                puts "metal timing fail: limit at [get_full_name $pin]"
                incr limit_misses
            }
        }
    }
    puts "metal timing $corner limits: $limit_misses misses on [llength $names] changed nets"
    incr fails $limit_misses
}
puts "metal timing $corner: $fails failures"
