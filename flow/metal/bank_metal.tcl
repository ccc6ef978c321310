# reason code 13 on release 1.4's routed bank, in the metal layers alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
source $::env(METAL_MAP)

proc stop {message} {
    puts "metal stop: $message"
    utl::error FLW 961 $message
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stop "no instance $name in the start database" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { stop "$name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { stop "$name/$pin is not connected" }
    return $net
}

# wires of every net before the change, to hold the others to
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "none" }
    return [list [$wire getLength] [$wire count] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
        [[$wire getBBox] xMax] [[$wire getBBox] yMax]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        dict set start_wires [$net getName] [llength [$net getSWires]]
    } else {
        dict set start_wires [$net getName] [wire_print $net]
    }
}
global_route -start_incremental

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# a free spare: every input but the clock and scan pins on its group's tie
# net, and no output joined but a flop's QN, which stays in its chain
set scan_pins {CLK SE SI}
proc check_free {inst} {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} $name -> group]} {
        stop "the change needs $name, which is not a spare"
    }
    set tie "spare_${group}_low"
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            if {$pin in $::scan_pins} continue
            if {$net eq "NULL" || [$net getName] ne $tie} {
                stop "spare $name is already in use: $pin is not on $tie"
            }
        } elseif {$pin ne "QN" && $net ne "NULL"} {
            stop "spare $name is already in use: $pin drives [$net getName]"
        }
    }
    return $tie
}

# signals of the map, read before any pin moves
set changed [dict create]
proc touch {net} { dict set ::changed [$net getName] $net }
set new_nets [dict create]
set used [dict create]
foreach row $metal_gates {
    set spare [lindex $row 0]
    set output [lindex $row 1]
    if {[dict exists $used $spare]} { stop "spare $spare is already in use: the map names it twice" }
    set inst [find_inst $spare]
    dict set used $spare [check_free $inst]
    if {$output ne "-"} {
        if {[$block findNet $output] ne "NULL"} { stop "net $output exists already" }
        dict set new_nets $output 1
    }
}
set listed {}
set file [open $::env(METAL_USED)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne "" && ![string match #* $line]} { lappend listed [string trim $line] }
}
close $file
if {[lsort $listed] ne [lsort [dict keys $used]]} {
    stop "the list of used spares differs from the map: [lsort $listed] against [lsort [dict keys $used]]"
}

set signals [dict create]
foreach row $metal_gates {
    foreach {pin signal} [lrange $row 2 end] {
        if {[lindex $signal 0] eq "pin"} {
            set net [list old [pin_net [lindex $signal 1] [lindex $signal 2]]]
        } elseif {[dict exists $new_nets $signal]} {
            set net [list new $signal]
        } else {
            stop "[lindex $row 0]/$pin takes $signal, which is neither a pin nor a net of the map"
        }
        dict set signals "[lindex $row 0]/$pin" $net
    }
}
foreach row $metal_rewired {
    lassign $row name pin signal
    if {![dict exists $new_nets $signal]} { stop "$name/$pin moves to $signal, which the map does not make" }
    touch [pin_net $name $pin]
}

# new nets
foreach name [dict keys $new_nets] {
    dict set new_nets $name [odb::dbNet_create $block $name]
    touch [dict get $new_nets $name]
}
proc net_of {signal} {
    lassign $signal kind net
    if {$kind eq "old"} { return $net }
    return [dict get $::new_nets $net]
}

# spares into use: dont_touch off, inputs from the tie to the signals,
# outputs joined, dont_touch on again
foreach tie [lsort -unique [dict values $used]] {
    [$block findNet $tie] setDoNotTouch 0
}
foreach row $metal_gates {
    set spare [lindex $row 0]
    set output [lindex $row 1]
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    touch [$block findNet [dict get $used $spare]]
    foreach {pin signal} [lrange $row 2 end] {
        set net [net_of [dict get $signals "$spare/$pin"]]
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    if {$output ne "-"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect [dict get $new_nets $output]
            }
        }
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
        }
    }
    $inst setDoNotTouch 1
    puts "metal spare $spare: [[$inst getMaster] getName] -> $output"
}
foreach tie [lsort -unique [dict values $used]] {
    [$block findNet $tie] setDoNotTouch 1
}
foreach row $metal_rewired {
    lassign $row name pin signal
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $new_nets $signal]
    puts "metal rewired $name/$pin -> $signal"
}
puts "metal nets: [dict size $changed] with changed pins, [dict size $new_nets] of them new"
set changed_file [open $::env(METAL_REPORTS)/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $changed_file $name }
close $changed_file

# the trial netlist for the equivalence proof, as flow/metal/write_netlist.tcl
# writes the routed one: no scan outputs, which the RTL ties low, and each
# spare flop that holds a new register under that register's name
if {[info exists ::env(METAL_TRIAL_NETLIST)]} {
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    foreach pair $metal_registers {
        lassign $pair spare register
        [find_inst $spare] rename "[string map {. /} $register]\$_DFF_P_"
    }
    write_verilog -remove_cells {TAPCELL*} $::env(METAL_TRIAL_NETLIST)
    puts "metal trial netlist written"
    exit
}

# route the changed nets again, and only them
foreach name [dict keys $changed] {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(METAL_REPORTS)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# every cell where it was, every other net on its old wires
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { stop "cell $name was added" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "metal fail: cell $name changed"
        incr moved
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { stop "cells were removed" }
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} continue
    if {[$net isSpecial]} {
        set print [llength [$net getSWires]]
    } else {
        set print [wire_print $net]
    }
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $print} {
        lappend rerouted $name
    }
}
foreach name [lrange $rerouted 0 19] { puts "metal fail: net $name was rerouted" }
set open {}
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
set antennas [check_antennas]
set violations 0
if {[file exists $::env(METAL_REPORTS)/route_drc.rpt]} {
    set report [open $::env(METAL_REPORTS)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "metal route: [dict size $changed] nets routed, [llength $rerouted] other nets rerouted, $moved cells changed,\
    [llength $open] changed nets without wires, $violations routing violations, $antennas antenna violations"
if {$moved > 0} { stop "$moved cells changed" }
if {[llength $rerouted] > 0} { stop "[llength $rerouted] nets besides the changed ones were rerouted" }
if {[llength $open] > 0 || $violations > 0 || $antennas > 0} {
    stop "the changed nets could not be routed without touching a cell: [llength $open] without wires, $violations routing violations, $antennas antenna violations"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
