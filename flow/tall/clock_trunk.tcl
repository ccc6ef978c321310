# clock trunk of the tall outline
# clk enters the west edge at the hub, between the two spines. A trunk of
# large buffers, at most a stage pitch apart, runs from the port into the
# hub column and forks there: one branch runs north up the column to spine
# A and east along it, the other south to spine B and east along it. Each
# position's banks and stations share a tap on their spine's branch, so
# that the tree builder balances the banks' clk pins against the stations;
# the two spines mirror each other about the fork, so each position has its
# twin on the other spine at the same distance. The hub is fed back from the
# north branch's stage that feeds position 0's tap, through a return leg of
# the trunk's own cells, whose delay scales from corner to corner as the
# positions' does, and CLOCK_HUB_DELAY small buffers that trim it. Fed from
# a stage of its own further along, the leg gave the north branch one stage
# more than the south one and put position 1 38 ps behind position 3 at the
# slow corner.
set block [ord::get_db_block]
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set stage_pitch 85.0
source [file join [file dirname [info script]] spines.tcl]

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

# the point at a distance along a path of corner points
proc point_at {path distance} {
    set walked 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $length >= $distance || $i == [llength $path] - 1} {
            set t [expr {$length > 0 ? min(1.0, ($distance - $walked) / $length) : 0.0}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $length}]
    }
    return [lindex $path end]
}

# sinks of each position, of the hub and of its clock gates
set sinks [dict create gate {} hub {}]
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
set spines [tall_spines]
set cells {}
set clock_nets {}

# the fork, in the hub column level with the port, and each branch's path
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[microns [$port_box xMax]] + 2.0}]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set hub_right [microns [[[$block findInst u_bank_n0] getBBox] xMin]]
set trunk_x [expr {($port_x + $hub_right) / 2}]
set branches {}
dict for {name spine} $spines {
    lassign $spine bottom top left right positions
    set spine_y [lindex [centre [concat {*}[lmap position $positions { get_pins u_bank_*$position/clk }]]] 1]
    dict set branches $name [list [list $trunk_x $port_y] [list $trunk_x $spine_y] [list $right $spine_y]]
}

# one tap a position, at its sinks' x on its spine
# CLOCK_TAP_DELAYS, where set, gives each position a number of delay cells
# between the trunk and its tap, one a position, comma-separated
set stops [dict create]
set tap_points {}
for {set position 0} {$position < 4} {incr position} {
    set name [tall_spine_of $spines $position]
    set path [dict get $branches $name]
    set spine_y [lindex $path 1 1]
    set x [lindex [centre [dict get $sinks $position]] 0]
    set tap [stage $tap_cell [dict get $sinks $position] $x $spine_y clock_tap$position]
    lappend cells $tap
    lappend clock_nets [output_net $tap]
    set head $tap
    if {[info exists ::env(CLOCK_TAP_DELAYS)]} {
        set count [lindex [split $::env(CLOCK_TAP_DELAYS) ,] $position]
        for {set i 0} {$i < $count} {incr i} {
            set head [stage $delay_cell [list [input_of $head]] $x [expr {$spine_y - 4.0}] clock_tap_delay$position]
            lappend cells $head
        }
    }
    set distance [expr {abs($spine_y - $port_y) + $x - $trunk_x}]
    dict lappend stops $name [list $distance [list [input_of $head]]]
    lappend tap_points [format "%d at (%.0f, %.0f)" $position $x $spine_y]
}

# hub tap, its delay line and the leg back to it from the north branch
set hub_centre [centre [dict get $sinks hub]]
lassign $hub_centre hub_x hub_y
set hub_tap [stage $tap_cell [dict get $sinks hub] $hub_x $hub_y clock_hub]
lappend cells $hub_tap
lappend clock_nets [output_net $hub_tap]
set head $hub_tap
for {set i 0} {$i < $::env(CLOCK_HUB_DELAY)} {incr i} {
    set head [stage $delay_cell [list [input_of $head]] [expr {$hub_x + 4.0}] $hub_y clock_hub_delay]
    lappend cells $head
}
set return_point [lindex [dict get $stops A] 0]
set return_distance [lindex $return_point 0]
lassign [point_at [dict get $branches A] $return_distance] return_x return_y
# the leg runs 4 um beside the branch: west of it up the hub column, north of
# it along the spine
set leg [list [list $hub_x $hub_y] [list [expr {$trunk_x - 4.0}] $hub_y]]
if {$return_x > $trunk_x + 4.0} {
    lappend leg [list [expr {$trunk_x - 4.0}] [expr {$return_y + 4.0}]] [list $return_x [expr {$return_y + 4.0}]]
} else {
    lappend leg [list [expr {$trunk_x - 4.0}] $return_y]
}
set leg_length 0.0
for {set i 1} {$i < [llength $leg]} {incr i} {
    lassign [lindex $leg [expr {$i - 1}]] x0 y0
    lassign [lindex $leg $i] x1 y1
    set leg_length [expr {$leg_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set count [expr {int(ceil($leg_length / $stage_pitch))}]
for {set i 1} {$i < $count} {incr i} {
    set head [stage $trunk_cell [list [input_of $head]] {*}[point_at $leg [expr {$i * $leg_length / $count}]] clock_return]
    lappend cells $head
}
# The leg starts with a tap cell at the branch, so that the branch's stage
# sees one input pin and not the leg's first wire: that wire, up to a stage
# pitch long, put spine A's positions 10 to 17 ps behind spine B's at the
# slow corner.
set head [stage $tap_cell [list [input_of $head]] {*}[lindex $leg end] clock_return]
lappend cells $head
# the leg hangs on position 0's stop, the first on the north branch
dict set stops A [lreplace [dict get $stops A] 0 0 [list $return_distance [concat [lindex $return_point 1] [list [input_of $head]]]]]

# clock gates of the hub, fed ahead of the hub's tap
foreach pin [dict get $sinks gate] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [[sta::sta_to_db_pin [input_of $hub_tap]] getNet]
}

# each branch's stages, at least one a stage pitch, built from its far end
set heads {}
dict for {name branch_stops} $stops {
    set path [dict get $branches $name]
    set merged {}
    foreach stop [lsort -real -index 0 $branch_stops] {
        if {[llength $merged] && [lindex $stop 0] - [lindex $merged end 0] < 20.0} {
            lset merged end 1 [concat [lindex $merged end 1] [lindex $stop 1]]
        } else {
            lappend merged $stop
        }
    }
    set points {}
    set near 0.0
    foreach stop $merged {
        set distance [lindex $stop 0]
        set count [expr {int(ceil(($distance - $near) / $stage_pitch))}]
        for {set i 1} {$i < $count} {incr i} {
            lappend points [list [expr {$near + $i * ($distance - $near) / $count}] {}]
        }
        lappend points $stop
        set near $distance
    }
    set loads {}
    foreach point [lreverse $points] {
        lassign $point distance pins
        lappend loads {*}$pins
        set inst [stage $trunk_cell $loads {*}[point_at $path $distance] clock_trunk]
        lappend cells $inst
        set loads [list [input_of $inst]]
    }
    lappend heads {*}$loads
}

# the fork's stage, fed from the port
set inst [stage $trunk_cell $heads $trunk_x $port_y clock_trunk]
lappend cells $inst
set inst [stage $trunk_cell [list [input_of $inst]] $port_x $port_y clock_trunk]
lappend cells $inst
set_dont_touch $cells

# nets that the tree builder is to build on: the taps, pclk and every clock
# gate's output, which otherwise gets no tree
lappend clock_nets pclk
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
    lappend clock_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]]
}
set ::clock_tree_nets $clock_nets
utl::info FLW 942 [format "clock trunk: %d cells, fork at (%.0f, %.0f) um, taps %s, the hub at (%.0f, %.0f) fed back from position 0's stage %.0f um along the north branch through %d delay cells" \
    [llength $cells] $trunk_x $port_y [join $tap_points ", "] $hub_x $hub_y $return_distance $::env(CLOCK_HUB_DELAY)]
