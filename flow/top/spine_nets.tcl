# station registers of each leg, by name within u_tap<position>
set stations {
    inst_req {^(north_|south_)?inst_req_}
    perm_req {^(north_|south_)?perm_req_}
    upd {^(north_|south_)?upd_}
    inst_rsp {^inst_(valid|hit|index|segment|lot_class|collar_low|collar_high)\y}
    perm_rsp {^perm_(valid|accept|reason)\y}
}

# hub registers that launch each request leg, and those that capture every
# response leg
set launches {
    inst_req {^u_hash\.inst_}
    perm_req {^u_hash\.perm_}
    upd {^u_update\.upd_}
}
set hub_return_pattern {^u_return\.}

# bank pins of each leg
set bank_pins {
    inst_req inst_req_* perm_req perm_req_* upd upd_*
    inst_rsp inst_rsp_* perm_rsp perm_rsp_*
}

# planned layers of each hop, as in the bus plan: first the layer of its
# main run, east-west along the spine or north-south into a bank, then the
# layer of its turns. Each layer has tracks in one direction only, so the
# router gets both as the hop's range.
set planned_layers {
    inst_req {spine {M6 M7} bank {M5 M4}}
    perm_req {spine {M6 M7} bank {M5 M4}}
    upd {spine {M4 M5} bank {M5 M4}}
    inst_rsp {spine {M6 M7} bank {M5 M4}}
    perm_rsp {spine {M6 M7} bank {M5 M4}}
}

# SPINE_UPD_LAYERS, where set, gives the update leg's spine hops other
# layers, comma-separated
if {[info exists ::env(SPINE_UPD_LAYERS)]} {
    dict set planned_layers upd spine [split $::env(SPINE_UPD_LAYERS) ,]
}

proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc stops_path {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# nets reached from the given pins through combinational cells, forward
# from output pins or backward from input pins, up to the next register or
# bank
proc cone {iterms direction} {
    set forward [expr {$direction eq "forward"}]
    set seen {}
    set queue {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[stops_path $inst]} continue
            foreach next [$inst getITerms] {
                if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
    return $seen
}

proc pins_named {insts pin} {
    set block [ord::get_db_block]
    set found {}
    foreach name $insts {
        set iterm [[$block findInst $name] findITerm $pin]
        if {$iterm ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc outputs_of {insts} {
    set block [ord::get_db_block]
    set found {}
    foreach name $insts {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc bank_iterms {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_bank_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# nets on some path of a hop, from its launching pins to its capturing pins
proc hop_nets {launch capture} {
    set before [cone $capture backward]
    set nets {}
    dict for {name net} [cone $launch forward] {
        if {[dict exists $before $name]} {
            dict set nets $name $net
        }
    }
    return $nets
}

# nets of every leg and hop at all positions, as {leg hop} -> {name net ...}
proc spine_nets {} {
    upvar stations stations launches launches bank_pins bank_pins hub_return_pattern hub_return_pattern
    set hub_return [pins_named [registers_matching $hub_return_pattern] D]
    set result {}
    dict for {leg pattern} $stations {
        set station [registers_matching "^u_tap\[0-3\]/[string range $pattern 1 end]"]
        set pins [bank_iterms [dict get $bank_pins $leg]]
        if {[string match *_rsp $leg]} {
            dict set result [list $leg bank] [hop_nets $pins [pins_named $station D]]
            dict set result [list $leg spine] [hop_nets [outputs_of $station] $hub_return]
        } else {
            set hub [registers_matching [dict get $launches $leg]]
            dict set result [list $leg spine] [hop_nets [outputs_of $hub] [pins_named $station D]]
            dict set result [list $leg bank] [hop_nets [outputs_of $station] $pins]
        }
    }
    dict for {key nets} $result {
        if {![dict size $nets]} {
            error "spine nets: no net found on the $key hop"
        }
    }
    return $result
}
