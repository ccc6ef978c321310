# One corner. The layout side times the routed top as sign-off does and
# writes its port slack for the view side, which times the view in a wrapper
# against it.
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
    # sign-off's facts: each endpoint's worst slack, the clocks and the
    # reference registers of the port budgets
    set facts {}
    set channel [open $::env(VIEW_SIGNOFF_TIMING)]
    while {[gets $channel line] >= 0} {
        lappend facts [split $line \t]
    }
    close $channel

    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb

    # The constraints are those that sign-off read, with its reference
    # registers, written in ns. The SPEF is read again after them, as
    # sign-off does, so that the port loads reach the reduced nets.
    read_spef $::env(VIEW_SPEF)
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(VIEW_SDC)
    set_cmd_units -time ps -capacitance fF
    read_spef $::env(VIEW_SPEF)
    set corner $::env(CORNERS)

    set references {}
    foreach fact $facts {
        lassign $fact kind clock value
        if {$kind eq "clock"} {
            set period [get_property [get_clocks $clock] period]
            if {abs($period - $value * 1000.0) > 0.001} {
                puts "view fail: $corner: $clock has a period of $period ps here and $value ns in sign-off"
                exit 1
            }
        } elseif {$kind eq "reference"} {
            dict set references $clock [get_pins $value]
        }
    }
    foreach clock {clk pclk} {
        if {![dict exists $references $clock]} {
            puts "view fail: $corner: no reference register of $clock in [file tail $::env(VIEW_SIGNOFF_TIMING)]"
            exit 1
        }
    }

    # reference arrivals, rising edge, early and late
    set reference {}
    set channel [open $::env(VIEW_REFERENCE) w]
    puts $channel "# written by flow/top/check_views.tcl from 6_final.odb at the $corner corner"
    dict for {clock pin} $references {
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            puts "view fail: $corner: no arrival of $clock at [get_full_name $pin]"
            exit 1
        }
        puts [format "reference %s %s: %s, early %.3f late %.3f ps" $corner $clock [get_full_name $pin] $early $late]
        puts $channel "dict set reference $clock early $early"
        puts $channel "dict set reference $clock late $late"
        dict set reference $clock early $early
        dict set reference $clock late $late
    }

    # At an output, this timer takes the reference register's arrival on the
    # side opposite the launch and credits the clock path that the two
    # registers share. Sign-off's timer takes the reference's arrival on the
    # side of the launch, late for setup and early for hold, which credits
    # the reference's whole spread from early to late. A view carries
    # neither credit, because the reference lies inside the block, so it is
    # held to the slack without the shared-path credit, and sign-off's
    # figure is that slack plus the spread.
    set credited [port_slack]
    sta::set_crpr_enabled 0
    set plain [port_slack]
    set spread {}
    dict for {clock times} $reference {
        dict set spread $clock [expr {[dict get $times late] - [dict get $times early]}]
    }

    # sign-off's own worst slack of each group: exact at the outputs, which
    # are endpoints, and at the inputs the worst endpoint whose worst path
    # starts at the group
    set reported {}
    foreach fact $facts {
        lassign $fact kind delay role port slack endpoint startpoint
        if {$kind ne "slack"} continue
        set check [dict get {max setup min hold} $delay]
        foreach group $groups {
            if {$port && [string match ${group}_* $endpoint]} {
                set key [list $group output $check]
            } elseif {[string match ${group}_* $startpoint] && ![string match */* $startpoint]} {
                set key [list $group input $check]
            } else {
                continue
            }
            set slack [expr {$slack * 1000.0}]
            if {![dict exists $reported $key] || $slack < [dict get $reported $key]} {
                dict set reported $key $slack
            }
        }
    }

    dict for {key slack} $credited {
        lassign $key group direction check
        set uncredited [dict get $plain $key]
        if {$slack eq "" || $uncredited eq ""} {
            puts "view fail: $corner [join $key]: no path in the layout"
            exit 1
        }
        if {![dict exists $reported $key]} {
            puts "view fail: $corner [join $key]: no figure in [file tail $::env(VIEW_SIGNOFF_TIMING)]"
            exit 1
        }
        set clock [expr {$group eq "apb" ? "pclk" : "clk"}]
        if {$direction eq "output"} {
            set credit [dict get $spread $clock]
            set signoff [expr {$uncredited + $credit}]
            set bound $uncredited
        } else {
            set credit 0.0
            set signoff $slack
            set bound $slack
        }
        set report [dict get $reported $key]
        # The two timers differ a little more on longer paths, so the
        # tolerance grows with the data arrival of the layout's worst path
        # by VIEW_REPORT_RELATIVE.
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
        set worst_path ""
        foreach path [find_timing_paths $option $ports -path_delay [dict get {setup max hold min} $check] \
            -group_path_count 1] {
            if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
                set worst_path $path
            }
        }
        set arrival [get_property [lindex [get_property $worst_path points] end] arrival]
        set allowed [expr {$::env(VIEW_REPORT_TOLERANCE) + $::env(VIEW_REPORT_RELATIVE) * abs($arrival)}]
        puts [format "layout %s %s: %.3f ps, sign-off's report %.3f ps, credit %.3f ps, bound %.3f ps, arrival %.1f ps, allowed %.3f ps" \
            $corner $key $signoff $report $credit $bound $arrival $allowed]
        if {abs($signoff - $report) > $allowed} {
            puts [format "view fail: %s %s: the layout gives %.3f ps and sign-off's report %.3f ps" \
                $corner [join $key] $signoff $report]
        }
        puts $channel [format "dict set signoff {%s} %.4f" $key $signoff]
        puts $channel [format "dict set report {%s} %.4f" $key $report]
        puts $channel [format "dict set credit {%s} %.4f" $key $credit]
        puts $channel [format "dict set bound {%s} %.4f" $key $bound]
    }
    close $channel
    exit 0
}

# wrapper with the ports straight through to one instance of the view
set corner $::env(CORNERS)
foreach library $::env(VIEW_CELL_LIBS) {
    read_liberty $library
}
read_liberty $::env(VIEW_LIB)
set widths {}
set directions {}
foreach pin [get_lib_pins rdr_$corner/rdr/*] {
    set name [get_property $pin name]
    set bit -1
    regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [get_property $pin direction]
}
if {[dict size $widths] == 0} {
    puts "view fail: $corner: [file tail $::env(VIEW_LIB)] has no cell rdr in library rdr_$corner"
    exit 1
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

set failures 0

# clock insertion of the view at each clock pin, at zero input slew
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
foreach clock {clk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "\n    \}" $text $start]
    set group [string range $text $start $end]
    set insertion {}
    foreach side {min max} {
        set pattern [string map [list @ $side] {timing_type : @_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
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

# Port slack against sign-off's. At an input the view must never be
# optimistic, and may be pessimistic by the tolerance. At an output it is
# held to sign-off's slack less the credit, which it can't carry, within the
# tolerance either way, and must never exceed sign-off's slack.
set tolerance $::env(VIEW_TOLERANCE)
set view [port_slack]
puts [format "%-24s %10s %10s %10s %10s %10s" "$corner ports" sign-off credit bound view difference]
dict for {key signed} $signoff {
    lassign $key group direction check
    set label "$group $direction $check"
    set measured [dict get $view $key]
    if {$measured eq ""} {
        puts "view fail: $corner $label: no path in the view"
        incr failures
        continue
    }
    set limit [dict get $bound $key]
    set difference [expr {$measured - $limit}]
    puts [format "%-24s %10.2f %10.2f %10.2f %10.2f %+10.3f" $label $signed [dict get $credit $key] $limit $measured $difference]
    if {$measured > $signed} {
        puts [format "view fail: %s %s: view %.3f ps, optimistic against sign-off's %.3f ps" $corner $label $measured $signed]
        incr failures
    } elseif {$direction eq "input" && $difference > 0} {
        puts [format "view fail: %s %s: view %.3f ps, optimistic against %.3f ps" $corner $label $measured $limit]
        incr failures
    } elseif {$difference > $tolerance} {
        puts [format "view fail: %s %s: view %.3f ps, optimistic against %.3f ps by more than %s ps" \
            $corner $label $measured $limit $tolerance]
        incr failures
    } elseif {$difference < -$tolerance} {
        puts [format "view fail: %s %s: view %.3f ps, pessimistic against %.3f ps by more than %s ps" \
            $corner $label $measured $limit $tolerance]
        incr failures
    }
}
puts "view check $corner: $failures failures"
