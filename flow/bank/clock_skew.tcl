# clock arrival in one corner, loaded alone, midway between early and late:
# insertion delay to the registers, the port registers about their mean, and
# the SRAMs ahead of it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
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
proc arrival {pin} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# registers and SRAMs
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set master [get_name [[get_cells -of_objects $pin] liberty_cell]]
    if {[string match ICG* $master]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match fakeram* $master]} {
        dict set srams $name $time
    } else {
        dict set registers $name $time
    }
}
if {![dict size $registers] || ![dict size $srams]} {
    fail "$corner: no propagated clock at the registers or the SRAMs"
    puts "clock skew: $failures failures"
    return
}
lassign [spread [dict values $registers]] first mean last
puts [format "clock insertion %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $corner [dict size $registers] $first $last $mean]

# registers on port paths: those whose D or SI an input port reaches, and
# those whose output reaches an output port, through buffers and inverters
set block [ord::get_db_block]
proc through_buffers {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set io [[$iterm getMTerm] getIoType]
        if {[$master isSequential]} {
            if {($direction eq "in" && $io eq "INPUT" && [[$iterm getMTerm] getName] in {D SI})
                || ($direction eq "out" && $io eq "OUTPUT")} {
                lappend found [string map {\\ ""} [$inst getName]]
            }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            if {$direction eq "in" && $io eq "INPUT"} {
                lappend found {*}[through_buffers [[$inst findITerm Y] getNet] in]
            } elseif {$direction eq "out" && $io eq "OUTPUT"} {
                lappend found {*}[through_buffers [[$inst findITerm A] getNet] out]
            }
        }
    }
    return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
    lappend port_registers {*}[through_buffers $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
}
set period [get_property [get_clocks clk] period]
set bound [expr {max(0.05 * $period, 30.0)}]
set worst 0.0
set worst_name ""
set over 0
set counted 0
foreach name [lsort -unique $port_registers] {
    if {![dict exists $registers $name]} continue
    incr counted
    set off [expr {[dict get $registers $name] - $mean}]
    if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
    }
    if {abs($off) > $bound} { incr over }
}
puts [format "clock port registers %s: %d, furthest %+.1f ps from the mean at %s, bound %.1f ps" \
    $corner $counted $worst $worst_name $bound]
if {$over} {
    fail [format "%s: %d port registers lie over %.1f ps from the mean" $corner $over $bound]
}

# SRAMs, scheduled ahead of the registers; the offset is judged at the slow
# corner, where the tree is balanced
lassign [spread [dict values $srams]] sram_first sram_mean sram_last
set offset [expr {$mean - $sram_mean}]
puts [format "clock SRAMs %s: %d, %.1f to %.1f ps, %.1f ps ahead of the register mean" \
    $corner [dict size $srams] $sram_first $sram_last $offset]
lassign $::env(SRAM_CLOCK_OFFSET) least most
if {$corner eq "slow" && ($mean - $sram_last < $least || $mean - $sram_first > $most)} {
    fail [format "slow: SRAM clock pins %.1f to %.1f ps ahead of the register mean, not %s to %s ps" \
        [expr {$mean - $sram_last}] [expr {$mean - $sram_first}] $least $most]
}
puts "clock skew: $failures failures"
