# reason code 12 on the routed bank, derived by hand from the RTL patch
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

# start state
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 951 "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 952 "[$inst getName]/$pin is not connected" }
    return $net
}

set added {}
proc add_cell {master name pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { utl::error FLW 953 "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

set touched [dict create]
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

global_route -start_incremental
remove_fillers

# registers that the change reads and writes
set prefix u_entitle
set check_range [find_inst "$prefix/check_range\$_DFF_P_"]
set accept [find_inst "$prefix/response_accept\$_DFF_P_"]
set code3 [find_inst "$prefix/response_code\[3\]\$_DFF_P_"]
set code2 [find_inst "$prefix/response_code\[2\]\$_DFF_P_"]
set clock_net [pin_net $check_range CLK]
set scan_enable [pin_net $check_range SE]
set scan_from [pin_net $check_range QN]
if {[pin_net $code3 SI] ne $scan_from} {
    utl::error FLW 954 "the chain does not run from check_range to response_code\[3\]"
}

# zero detect: the registers hold the complement, so every QN is high at 0
set quantity {}
for {set bit 0} {$bit < 32} {incr bit} {
    set net [pin_net [find_inst "$prefix/compare_quantity\[$bit\]\$_DFF_P_"] QN]
    lappend quantity $net
    touch $net
}
set groups {}
for {set group 0} {$group < 8} {incr group} {
    set net [add_net "$prefix/zero_quantity_$group"]
    set bits [lrange $quantity [expr {4 * $group}] [expr {4 * $group + 3}]]
    add_cell AND4x1_ASAP7_75t_R "$prefix/zero_quantity_and_$group" \
        [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] Y $net]
    lappend groups $net
}
set halves {}
for {set half 0} {$half < 2} {incr half} {
    set net [add_net "$prefix/zero_quantity_[expr {8 + $half}]"]
    set parts [lrange $groups [expr {4 * $half}] [expr {4 * $half + 3}]]
    add_cell AND4x1_ASAP7_75t_R "$prefix/zero_quantity_and_[expr {8 + $half}]" \
        [list A [lindex $parts 0] B [lindex $parts 1] C [lindex $parts 2] D [lindex $parts 3] Y $net]
    lappend halves $net
}
set zero_quantity [add_net "$prefix/zero_quantity"]
add_cell AND2x2_ASAP7_75t_R "$prefix/zero_quantity_and_10" \
    [list A [lindex $halves 0] B [lindex $halves 1] Y $zero_quantity]

# check register, on the clock, scan enable and chain of check_range
set check_low [add_net "$prefix/check_zero_quantity_n"]
set register [add_cell SDFHx1_ASAP7_75t_R "$prefix/check_zero_quantity\$_DFF_P_" \
    [list CLK $clock_net D $zero_quantity SE $scan_enable SI $scan_from QN $check_low]]
[$code3 findITerm SI] disconnect
[$code3 findITerm SI] connect $check_low
touch $clock_net
touch $scan_enable
touch $scan_from
set check_high [add_net "$prefix/check_zero_quantity"]
add_cell INVx1_ASAP7_75t_R "$prefix/check_zero_quantity_inverter" [list A $check_low Y $check_high]

# code 12 where the old chain accepted
set accept_old [pin_net $accept D]
set code3_old [pin_net $code3 D]
set code2_old [pin_net $code2 D]
foreach net [list $accept_old $code3_old $code2_old] { touch $net }
set reject [add_net "$prefix/zero_quantity_reject"]
add_cell AND2x2_ASAP7_75t_R "$prefix/zero_quantity_reject_and" [list A $accept_old B $check_high Y $reject]
set accept_new [add_net "$prefix/accept_next"]
add_cell AND2x2_ASAP7_75t_R "$prefix/accept_next_and" [list A $accept_old B $check_low Y $accept_new]
set code3_new [add_net "$prefix/code_next_3"]
add_cell OR2x2_ASAP7_75t_R "$prefix/code_next_or_3" [list A $code3_old B $reject Y $code3_new]
set code2_new [add_net "$prefix/code_next_2"]
add_cell OR2x2_ASAP7_75t_R "$prefix/code_next_or_2" [list A $code2_old B $reject Y $code2_new]
foreach {inst net} [list $accept $accept_new $code3 $code3_new $code2 $code2_new] {
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
}
global_connect

# each new cell starts at the middle of what it joins, in netlist order, so
# that a gate fed by new gates follows them
proc joined_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}
foreach inst $added {
    lassign [joined_middle $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legalize the new cells alone
proc legalize_added {} {
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
    check_placement
}
legalize_added

# hold and slew of the new cells; each pass buffers the endpoints that are
# short of the flow's hold margin
set_propagated_clock [all_clocks]
set margin $::env(HOLD_SLACK_MARGIN)
set endpoints [list "[$register getName]/D" "[$register getName]/SI" "[$code3 getName]/SI" \
    "[$accept getName]/D" "[$code3 getName]/D" "[$code2 getName]/D"]
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set short {}
    foreach endpoint $endpoints {
        set pin [get_pins $endpoint]
        foreach corner $::env(CORNERS) {
            set setup [get_property [find_timing_paths -to $pin -path_delay max -scenes $corner] slack]
            set hold [get_property [find_timing_paths -to $pin -path_delay min -scenes $corner] slack]
            puts [format "eco endpoint %s %s: setup %.1f hold %.1f" $endpoint $corner $setup $hold]
            if {$hold < $margin && [lsearch -exact $short $endpoint] < 0} {
                lappend short $endpoint
            }
        }
    }
    if {$short eq ""} break
    foreach endpoint $short {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] \
            -buffer_name eco_hold -net_name eco_hold]
        set inst [$block findInst [get_full_name $buffer]]
        lappend added $inst
        touch [[$inst findITerm Y] getNet]
        puts "eco hold buffer [$inst getName] before $endpoint"
    }
    legalize_added
}

# slew and load limits on the changed nets
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [sta::redirect_string_end]
set limit_misses 0
foreach name [dict keys $touched] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[regexp -line "^[regsub -all {[][$\\.]} [get_full_name $pin] {\\&}]\\s" $limits]} {
            puts "eco fail: limit at [get_full_name $pin]"
            incr limit_misses
        }
    }
}
puts "eco limits: $limit_misses misses on the changed nets"
if {$limit_misses > 0} {
    utl::error FLW 955 "$limit_misses limit misses on the changed nets"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# fill again, in the sites that the new cells left
filler_placement $::env(FILL_CELLS)
global_connect

# reroute the nets whose pins changed
foreach name [dict keys $touched] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco nets: [dict size $touched] to route, [llength $added] cells added"
global_route -end_incremental

# detailed route of the changed nets, with the flow's layers; the router
# keeps the other wires and mends what the new ones break
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    incr antenna_rounds
}
check_placement

write_db $::env(ECO_RESULTS)/5_route.odb
write_sdc $::env(ECO_RESULTS)/5_route.sdc
