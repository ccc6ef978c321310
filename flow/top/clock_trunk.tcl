set block [ord::get_db_block]
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set stage_pitch 85.0

proc microns {value} { ord::dbu_to_microns $value }

proc centre {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc stage {cell loads x y name} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name]
    [[sta::sta_to_db_pin [get_pins [get_full_name $inst]/Y]] getNet] setSigType CLOCK
    return $inst
}

proc input_of {inst} {
    get_pins [get_full_name $inst]/A
}

proc output_net {inst} {
    get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
}

# sinks of each position, of the hub and of its clock gates
set positions {0 1 2 3}
set sinks [dict create gate {}]
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {^u_tap([0-3])/} $name -> position] || [regexp {^u_bank_[ns]([0-3])/clk$} $name -> position]} {
        dict lappend sinks $position $pin
    } elseif {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend sinks gate $pin
    } else {
        dict lappend sinks hub $pin
    }
}
set spine_y [lindex [centre [get_pins u_bank_*/clk]] 1]
set cells {}
set clock_nets {}

# one tap a position
# A position's banks and its station share a tap, so that the tree builder
# still balances the banks' clk pins against the station. The positions
# then follow the trunk's delay along the spine.
set stops {}
set tap_xs {}
foreach position $positions {
    set x [lindex [centre [dict get $sinks $position]] 0]
    set tap [stage $tap_cell [dict get $sinks $position] $x $spine_y clock_tap$position]
    lappend cells $tap
    lappend clock_nets [output_net $tap]
    # CLOCK_TAP_DELAYS, where set, gives each position a number of delay
    # cells between the trunk and its tap, one a position, comma-separated
    set head $tap
    if {[info exists ::env(CLOCK_TAP_DELAYS)]} {
        set count [lindex [split $::env(CLOCK_TAP_DELAYS) ,] $position]
        for {set i 0} {$i < $count} {incr i} {
            set head [stage $delay_cell [list [input_of $head]] $x [expr {$spine_y - 4.0}] clock_tap_delay$position]
            lappend cells $head
        }
    }
    lappend stops [list $x [list [input_of $head]]]
    lappend tap_xs [format %.0f $x]
}

# hub tap, its delay line and the leg back to it
# The hub holds the port registers and the port budgets' reference, which
# must lie near the mean arrival of the banks' registers for flat timing.
# It is fed back from the trunk by a leg of the trunk's own cells, whose
# delay scales from corner to corner as the positions' does, and a few
# small buffers trim it.
set hub_x [lindex [centre [dict get $sinks hub]] 0]
set hub_tap [stage $tap_cell [dict get $sinks hub] $hub_x [lindex [centre [dict get $sinks hub]] 1] clock_hub]
lappend cells $hub_tap
lappend clock_nets [output_net $hub_tap]
set head $hub_tap
for {set i 0} {$i < $::env(CLOCK_HUB_DELAY)} {incr i} {
    set head [stage $delay_cell [list [input_of $head]] [expr {$hub_x + 4.0}] $spine_y clock_hub_delay]
    lappend cells $head
}
set return_y [expr {$spine_y + 4.0}]
for {set x [expr {$hub_x + $stage_pitch}]} {$x < $::env(CLOCK_HUB_RETURN)} {set x [expr {$x + $stage_pitch}]} {
    set head [stage $trunk_cell [list [input_of $head]] $x $return_y clock_return]
    lappend cells $head
}
lappend stops [list $::env(CLOCK_HUB_RETURN) [list [input_of $head]]]

# clock gates of the hub
# A gate's own tree is built apart from the hub's, and hung on the hub's tap
# its registers came some 110 ps late at the slow corner. Its clock pin is
# fed ahead of the hub's tap instead.
foreach pin [dict get $sinks gate] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [[sta::sta_to_db_pin [input_of $hub_tap]] getNet]
}

# trunk stages from the port east, at least one a stage pitch, built from
# the east end
set port_x [expr {[microns [[[$block findBTerm clk] getBBox] xMax]] + 2.0}]
set merged {}
foreach stop [lsort -real -index 0 $stops] {
    if {[llength $merged] && [lindex $stop 0] - [lindex $merged end 0] < 20.0} {
        lset merged end 1 [concat [lindex $merged end 1] [lindex $stop 1]]
    } else {
        lappend merged $stop
    }
}
set points {}
set west $port_x
foreach stop $merged {
    set x [lindex $stop 0]
    set count [expr {int(ceil(($x - $west) / $stage_pitch))}]
    for {set i 1} {$i < $count} {incr i} {
        lappend points [list [expr {$west + $i * ($x - $west) / $count}] {}]
    }
    lappend points $stop
    set west $x
}
set loads {}
foreach point [lreverse $points] {
    lassign $point x pins
    lappend loads {*}$pins
    set inst [stage $trunk_cell $loads $x $spine_y clock_trunk]
    lappend cells $inst
    set loads [list [input_of $inst]]
}
set inst [stage $trunk_cell $loads $port_x $spine_y clock_trunk]
lappend cells $inst
set_dont_touch $cells

# nets that the tree builder is to build on: the taps, pclk and every clock
# gate's output, which otherwise gets no tree
lappend clock_nets pclk
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
    lappend clock_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]]
}
set ::clock_tree_nets $clock_nets
utl::info FLW 942 [format "clock trunk: %d cells, taps at x %s um, the hub fed back from x %.0f um through %d delay cells" \
    [llength $cells] [join $tap_xs ", "] $::env(CLOCK_HUB_RETURN) $::env(CLOCK_HUB_DELAY)]
