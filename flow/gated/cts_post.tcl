# SRAM clocks: the tree's branches take the placeholders' place, the gates
# go back in, and each SRAM driver is tuned
set block [ord::get_db_block]
set placeholders [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] sram_clock_placeholder*]
foreach name $placeholders {
    set inst [$block findInst $name]
    set feed [[$inst findITerm A] getNet]
    set early [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    foreach iterm [$early getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $early
}

# each SRAM's gate, in the SRAM's wrapper, goes back ahead of the driver
set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL" ? $inst : [continue]} }]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstDriverInst]
    set wrapper [string range [$inst getName] 0 end-[string length u_macro]]
    set gate ""
    foreach cell $gates {
        if {[string equal -length [string length $wrapper] $wrapper [$cell getName]]} { set gate $cell }
    }
    if {$driver eq "NULL" || $gate eq ""} {
        utl::error FLW 935 "the clock of [$inst getName] has no driver or gate of its own"
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] connect $feed
}
source [file join [file dirname [info script]] sram_clock.tcl]

# clock drivers with room for routing
# The SRAM branches, built early through four placeholders, left the gates'
# clock pins and one leaf's input at up to 66 ps at the slow corner once
# routed. A tree buffer whose loads see more than CLOCK_SLEW_AIM on the
# placement's wires is taken one size up, until none does, and one at the
# largest size hands the SRAM gates among its loads to a buffer of their
# own.
set clock_sizes [lmap size {2 3 4 5 6f 8 10 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_L"} }]
for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach inst [get_cells clkbuf_*] {
        set worst 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        set size [lsearch $clock_sizes [get_property $inst ref_name]]
        if {$worst > $::env(CLOCK_SLEW_AIM) && $size >= 0 && $size < [llength $clock_sizes] - 1} {
            replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
        } elseif {$worst > $::env(CLOCK_SLEW_AIM) && $size == [llength $clock_sizes] - 1} {
            # a driver at the largest size sheds the SRAM gates among its
            # loads to a buffer of their own beside them
            set gates [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "name == CLK"]
            set gates [lmap pin $gates { expr {[string match *u_sram.u_clock_gate* [get_full_name $pin]] ? $pin : [continue]} }]
            if {[llength $gates] == 0} continue
            set xs {}
            set ys {}
            foreach pin $gates {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                lappend xs [ord::dbu_to_microns $x]
                lappend ys [ord::dbu_to_microns $y]
            }
            set buffer [insert_buffer -buffer_cell [lindex $clock_sizes 7] -load_pins $gates \
                -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
                -buffer_name sram_gate_feed -net_name sram_gate_feed]
            [[sta::sta_to_db_pin [get_pins [get_full_name $buffer]/Y]] getNet] setSigType CLOCK
            puts "clock drivers: [llength $gates] SRAM gates of [get_full_name $inst] behind [get_full_name $buffer]"
            incr resized
        }
    }
    estimate_parasitics -placement
    puts "clock drivers: round $round, $resized taken one size up"
    if {!$resized} break
}

# an SRAM whose gate now hangs on a buffer of its own is tuned again, fed
# from that buffer's net alone
if {[llength [get_cells -quiet sram_gate_feed*]]} {
    set sram_clock_levels 1
    source [file join [file dirname [info script]] sram_clock.tcl]
}

# scan chains
source [file join [file dirname [info script]] .. bank scan_reorder.tcl]
# spare flops and clock gates, where a layout has them, are kept from here
if {[info exists ::env(SPARE_KEEP)]} {
    source $::env(SPARE_KEEP)
}

# The repair may resize tree cells to lend skew to data paths, which would
# undo the SRAM schedule, so the tree's buffers and inverters are kept.
set tree_cells {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            if {![string match ICG* [[$inst getMaster] getName]]} { lappend tree_cells [$inst getName] }
            set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} { lappend next $output }
        }
    }
    set level $next
}
set_dont_touch [get_cells $tree_cells]
utl::info FLW 937 "clock tree: [llength $tree_cells] buffers and inverters kept"

# constraints again, with the port budgets taken from the tree's arrivals
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, then the slew and load limits once more for
# the cells that the repair added
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "after the tree, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
