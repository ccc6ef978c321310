# Slew at every pin of the clock trees (buffers, inverters, clock gates, the
# clock pins of registers and of the banks) at one corner and in one mode,
# each loaded alone. A pin fails over the constraints' limit on clock paths,
# and at the typical corner over 60 ps, the sign-off limit for ASAP7 clock
# pins. Failures are printed as "clock fail:".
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

# limit
set limit ""
set channel [open $::env(CHECK_SDC)]
foreach line [split [read $channel] \n] {
    regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> limit
}
close $channel
if {$corner eq "typical" && ($limit eq "" || $limit > 60.0)} {
    set limit 60.0
}

# clock network, from each clock port through buffers, inverters and gates
set block [ord::get_db_block]
set tree_pins {}
foreach port {clk pclk} {
    set level [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
                if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend tree_pins "[$inst getName]/[[$out getMTerm] getName]"
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set level $next
    }
}
set banks [llength [lsearch -all -glob $tree_pins u_bank_*/clk]]
if {[llength $tree_pins] < 1000 || $banks != 8} {
    puts "clock fail: $corner $mode: [llength $tree_pins] clock pins found, $banks of them bank clk pins"
    incr failures
}

set worst 0.0
set worst_pin ""
set over 0
set missing 0
foreach name $tree_pins {
    set slew [get_property [sta::find_pin $name] slew_max]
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
if {$missing} {
    puts "clock fail: $corner $mode, $missing pins without a slew"
    incr failures
}
puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, limit %s" \
    $corner $mode [llength $tree_pins] $worst $worst_pin [expr {$limit eq "" ? "none" : "$limit ps"}]]
puts "clock slew: $failures failures"
