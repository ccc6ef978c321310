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
