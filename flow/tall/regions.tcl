set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
source [file join [file dirname [info script]] spines.tcl]

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc make_region {name left bottom right top} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    utl::info FLW 911 [format "region %s from (%.2f, %.2f) to (%.2f, %.2f)" $name $left $bottom $right $top]
    return $region
}

proc pin_span {pattern} {
    set low {}
    set high {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        set box [$term getBBox]
        lappend low [microns [$box yMin]]
        lappend high [microns [$box yMax]]
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# the tall outline's regions: the strip's, with the hub's leg registers at
# mid-height between the spines and each position's stations in its own
# spine, both found from the placed banks
set spines [tall_spines]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set hub_right [expr {[microns [[[$block findInst u_bank_n0] getBBox] xMin]] - $halo}]
lassign [dict get $spines A] a_bottom a_top
lassign [dict get $spines B] b_bottom b_top
set hub_middle [expr {($a_bottom + $b_top) / 2}]

# hub column, with the apb logic at its north end
set regions(hub) [make_region hub $core_left $core_bottom $hub_right $core_top]
set apb_bottom [expr {$core_top - $::env(TOP_APB_HEIGHT)}]
set regions(apb) [make_region apb $core_left $apb_bottom $hub_right $core_top]

# hub registers of the spine legs at mid-height, where the buses fork north
# to spine A and south to spine B, in a band of the spine's rows and the
# reach on either side, as the strip's mouth, with the tall outline's reach
# (flow/tall/config.mk).
set mouth_left [expr {$core_left + $::env(TOP_PORT_BAND)}]
set mouth_half [expr {$::env(TOP_SPINE_HEIGHT) / 2 - $halo + $::env(TOP_MOUTH_REACH)}]
set regions(mouth) [make_region mouth $mouth_left [expr {$hub_middle - $mouth_half}] \
    $hub_right [expr {$hub_middle + $mouth_half}]]

# ingress and verdict registers against their pins
set port_right [expr {$core_left + $::env(TOP_PORT_BAND)}]
lassign [pin_span hdr_*] bottom top
set regions(ingress) [make_region ingress $core_left [expr {$bottom - 1}] $port_right [expr {$top + 1}]]
lassign [pin_span verdict_*] bottom top
set regions(verdict) [make_region verdict $core_left [expr {$bottom - 1}] $port_right [expr {$top + 1}]]

# spine stations, each as wide as its banks, with the station registers of
# each leg under the bank pins of that leg
set legs {
    inst_req {^(north_|south_)?inst_req_}
    inst_rsp {^inst_(valid|hit|index|segment|lot_class|collar_low|collar_high)\y}
    perm_req {^(north_|south_)?perm_req_}
    perm_rsp {^perm_(valid|accept|reason)\y}
    upd {^(north_|south_)?upd_}
}
set master [[$block findInst u_bank_n0] getMaster]
foreach leg [dict keys $legs] {
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[string match ${leg}_* [$mterm getName]]} {
            lappend edges [microns [[$mterm getBBox] xMin]] [microns [[$mterm getBBox] xMax]]
        }
    }
    set span($leg) [list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]]
}
for {set position 0} {$position < 4} {incr position} {
    set bank_left [microns [[[$block findInst u_bank_n$position] getBBox] xMin]]
    set bank_right [microns [[[$block findInst u_bank_n$position] getBBox] xMax]]
    lassign [dict get $spines [tall_spine_of $spines $position]] bottom top
    set spine_bottom [expr {$bottom + $halo}]
    set spine_top [expr {$top - $halo}]
    set regions(tap$position) [make_region tap$position $bank_left $spine_bottom $bank_right $spine_top]
    foreach leg [dict keys $legs] {
        lassign $span($leg) low high
        set left [expr {max($bank_left, $bank_left + $low - $::env(TOP_STATION_MARGIN))}]
        set right [expr {min($bank_right, $bank_left + $high + $::env(TOP_STATION_MARGIN))}]
        set regions(tap${position}_$leg) [make_region tap${position}_$leg $left $spine_bottom $right $spine_top]
    }
}

# port buffers
# ports get their buffers here rather than at global placement, so that the
# buffers, and the inverters that keep a register's polarity, can follow
# their registers into the ingress and verdict regions. The router's own
# setting keeps them through the repairs, but not through timing-driven
# global placement, which takes out every buffer first: the inputs that it
# leaves bare get theirs back after the clock tree.
if {[info exists ::env(TOP_PORT_SETTINGS)]} {
    source $::env(TOP_PORT_SETTINGS)
}
buffer_ports

# collects the cells on a port's net and on the nets behind its buffers and
# inverters, up to the first cell with more than one input.
proc port_cells {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lappend found [$inst getName]
            set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
            set next [expr {$direction eq "in" ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $found
}
foreach term [$block getBTerms] {
    if {[$term getNet] eq "NULL"} continue
    if {[string match hdr_* [$term getName]]} {
        set group ingress
    } elseif {[string match verdict_* [$term getName]]} {
        set group verdict
    } else {
        continue
    }
    set direction [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
    foreach name [port_cells [$term getNet] $direction] {
        set port_cell($name) $group
    }
}

# members by name
# the core reset synchronizer joins the ingress registers, because hdr_ready
# is its output ANDed with the ready register and has 301 ps to the pin.
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[regexp {^u_tap([0-3])/(.*)$} $name -> position local]} {
        set group tap$position
        if {[$inst findITerm CLK] ne "NULL"} {
            dict for {leg pattern} $legs {
                if {[regexp $pattern $local]} { set group tap${position}_$leg }
            }
        }
    } elseif {[string match u_apb/* $name]} {
        set group apb
    } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {^u_(hash\.(inst|perm)_|update\.upd_|return\.)} $name]} {
        set group mouth
    } elseif {[info exists port_cell($name)]} {
        set group $port_cell($name)
    } elseif {[string match u_ingress.* $name] || [string match u_core_reset.* $name]} {
        set group ingress
    } elseif {[string match u_verdict.* $name]} {
        set group verdict
    } else {
        set group hub
    }
    $regions($group) addInst $inst
    dict incr counts $group
}
dict for {group count} $counts {
    utl::info FLW 912 "$count cells in region $group"
}
