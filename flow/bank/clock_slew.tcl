# slew at every pin of the clock tree in one corner, loaded alone, in each
# mode; a pin fails over 60 ps at the typical corner, the sign-off limit for
# ASAP7, or over the constraints' clock-path limit at any corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
set typical_limit 60.0
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

# clock network, from the clock port through buffers, inverters and gates
set block [ord::get_db_block]
set tree_pins {}
set level [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $level]} {
    set next {}
    foreach net $level {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend tree_pins "[$inst getName]/[[$out getMTerm] getName]"
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set level $next
}
if {[llength $tree_pins] < 100} {
    puts "clock fail: only [llength $tree_pins] clock pins found"
    incr failures
}

foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(BANK_SDC)
    set_propagated_clock [all_clocks]
    if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
        read_spef $::env(RESULTS_DIR)/$stage.spef
    } else {
        estimate_parasitics -placement
    }

    # the constraints' own limit on clock paths, if they set one
    set sdc_file [file join $::env(RESULTS_DIR) clock_slew_$corner.sdc]
    write_sdc $sdc_file
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    file delete $sdc_file
    set limit ""
    foreach line [split $text \n] {
        if {[string match set_max_transition* $line] && [string match *-clock_path* $line]
            && [regexp {\s([0-9][0-9.]*)\s} $line -> value]} {
            set limit $value
        }
    }
    if {$corner eq "typical" && ($limit eq "" || $typical_limit < $limit)} {
        set limit $typical_limit
    }

    set worst 0.0
    set worst_pin ""
    set over 0
    set missing 0
    foreach name $tree_pins {
        set pin [get_pins $name]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0} {
            incr missing
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 5} { puts [format "clock fail: %s %s %s %.1f ps, over %s ps" $corner $mode $name $slew $limit] }
        }
    }
    if {$over} {
        puts "clock fail: $corner $mode, $over pins over $limit ps"
        incr failures $over
    }
    puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, limit %s, %d without a slew" \
        $corner $mode [llength $tree_pins] $worst $worst_pin [expr {$limit eq "" ? "none" : "$limit ps"}] $missing]
}
puts "clock slew: $failures failures"
