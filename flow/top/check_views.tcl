# One corner. The layout side writes the routed top's port slack for the
# view side, which times the view in a wrapper against it.
set side $::env(VIEW_SIDE)
set groups {hdr verdict apb}

# worst slack of the paths that the options select, "" where there are none
proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# {group direction check} slack, from the inputs to registers and from
# registers to the outputs
proc port_slack {} {
    global groups
    set found {}
    foreach group $groups {
        foreach {direction option} {input -from output -to} {
            set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
            if {[llength $ports] == 0} continue
            foreach {check delay} {setup max hold min} {
                dict set found [list $group $direction $check] [worst $delay $option $ports]
            }
        }
    }
    return $found
}

if {$side eq "layout"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set corner $::env(CORNERS)

    # The SDC chose each clock's reference register before the SPEF was read,
    # and the same call in the same state gives the same register again.
    set references {}
    foreach clock {clk pclk} {
        dict set references $clock [lindex [at_mean_arrival $clock] end]
    }
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]

    # reference arrivals, rising edge, early and late
    set channel [open $::env(VIEW_REFERENCE) w]
    puts $channel "# written by flow/top/check_views.tcl from 6_final.odb at the $corner corner"
    dict for {clock pin} $references {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            puts "view fail: $corner: no arrival of $clock at [get_full_name $pin]"
            exit 1
        }
        puts [format "reference %s %s: %s, early %.3f late %.3f ps" $corner $clock [get_full_name $pin] $early $late]
        puts $channel "dict set reference $clock early $early"
        puts $channel "dict set reference $clock late $late"
    }

    # The view can't carry the reconvergence credit between a port register's
    # clock path and the reference register's, as the reference lies inside
    # the block. The slack without it is the one that the view must give.
    set credited [port_slack]
    sta::set_crpr_enabled 0
    set plain [port_slack]
    dict for {key slack} $plain {
        puts [format "layout %s %s: %s, %s ps with the credit" $corner $key $slack [dict get $credited $key]]
        puts $channel "dict set layout {$key} {$slack}"
        puts $channel "dict set credited {$key} {[dict get $credited $key]}"
    }
    close $channel
    exit 0
}

# wrapper with the ports straight through to one instance of the view
set corner $::env(CORNERS)
read_liberty $::env(VIEW_LIB)
set widths {}
set directions {}
foreach pin [get_lib_pins */rdr/*] {
    set name [get_property $pin name]
    set bit -1
    regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [get_property $pin direction]
}
set channel [open $::env(VIEW_WRAPPER) w]
puts $channel "module rdr_view ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  rdr u_rdr ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(VIEW_WRAPPER)
link_design rdr_view

# The port budgets count from the registers' mean clock arrival, and the
# wrapper has none, so at_mean_arrival gives the clock alone. Each delay is
# moved by the reference register's arrival in the layout, later for an
# input and earlier for an output. The arrival is the late one where the port
# launches for setup or captures for hold, and the early one otherwise.
source $::env(VIEW_REFERENCE)
proc moved {command direction args} {
    global reference
    set clock ""
    set delay ""
    set words {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-reference_pin"} {
            error "$command: a reference pin in a wrapper without registers"
        } elseif {$word eq "-clock"} {
            set clock [lindex $args [incr i]]
            lappend words -clock $clock
        } elseif {$word in {-max -min}} {
            set bound $word
            lappend words $word
        } elseif {$delay eq "" && [string is double -strict $word]} {
            set delay $word
            lappend words @delay
        } else {
            lappend words $word
        }
    }
    if {![dict exists $reference $clock] || $delay eq "" || ![info exists bound]} {
        error "$command: no reference for [join $args]"
    }
    set launch [expr {$direction eq "input"}]
    set late [expr {($bound eq "-max") == $launch}]
    set shift [dict get $reference $clock [expr {$late ? "late" : "early"}]]
    set moved [expr {$launch ? $delay + $shift : $delay - $shift}]
    set words [lreplace $words [lsearch $words @delay] [lsearch $words @delay] $moved]
    $command {*}$words
}
rename set_input_delay set_input_delay_at
rename set_output_delay set_output_delay_at
proc set_input_delay {args} { moved set_input_delay_at input {*}$args }
proc set_output_delay {args} { moved set_output_delay_at output {*}$args }
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# clock insertion of the view at each clock pin, at zero input slew
set failures 0
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
foreach clock {clk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "\n    \}" $text $start]
    set group [string range $text $start $end]
    set insertion {}
    foreach bound {min max} {
        set pattern [string map [list @ $bound] {timing_type : @_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
        if {[regexp $pattern $group -> value]} {
            lappend insertion $value
        }
    }
    if {$start < 0 || [llength $insertion] != 2} {
        puts "view fail: $corner: [file tail $::env(VIEW_LIB)] gives no clock tree path at $clock"
        incr failures
        continue
    }
    puts [format "view %s %s: clock tree path %.1f to %.1f ps" $corner $clock {*}$insertion]
}

# port slack against the layout's, without its credit
set tolerance $::env(VIEW_TOLERANCE)
set view [port_slack]
puts [format "%-24s %10s %10s %10s %10s" "$corner ports" layout credited view difference]
dict for {key slack} $layout {
    lassign $key group direction check
    set label "$group $direction $check"
    set measured [dict get $view $key]
    if {$slack eq "" || $measured eq ""} {
        puts "view fail: $corner $label: no path in the [expr {$slack eq "" ? "layout" : "view"}]"
        incr failures
        continue
    }
    set difference [expr {$measured - $slack}]
    puts [format "%-24s %10.2f %10.2f %10.2f %+10.2f" $label $slack [dict get $credited $key] $measured $difference]
    if {abs($difference) > $tolerance} {
        puts [format "view fail: %s %s: view %.2f ps, layout %.2f ps, beyond %s ps" $corner $label $measured $slack $tolerance]
        incr failures
    }
}
puts "view check $corner: $failures failures"
