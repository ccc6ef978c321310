# after the clock tree of the tall outline: release 1.6's steps, then the
# request stations' hops into their banks
source [file join [file dirname [info script]] .. gated top_cts_post.tcl]

# bank hops
# The bank's port budgets give a request hop 40% of the period from the
# station's clock pin. On the global routes of the first tall layout, the
# update hop from position 3's station into u_bank_s3 took 366 ps (41%)
# with 325 ps of setup slack, through an INVx1 behind a register output
# loaded by its scan neighbour, which no repair touched because the hop's
# constraint is a whole period. For this repair alone the request stations'
# hops into the banks aim at BANK_HOP_AIM of the period on their data path.
set period [get_property [get_clocks clk] period]
set stations {}
set bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [regexp {^u_tap[0-3]/(north_|south_)?(inst_req|perm_req|upd)_} [$inst getName]]} {
        lappend stations [sta::find_instance [$inst getName]]
    }
}
set bank_pins [get_pins -quiet {u_bank_*/inst_req_* u_bank_*/perm_req_* u_bank_*/upd_*}]
set_max_delay [expr {$::env(BANK_HOP_AIM) * $period}] -ignore_clock_latency -from $stations -to $bank_pins
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
    source $::env(TOP_REPAIR_SETTINGS)
}
repair_timing -setup -repair_tns 100 -verbose
unset_path_exceptions -from $stations -to $bank_pins
utl::info FLW 1014 [format "bank hops: %d stations into %d bank pins aimed at %.0f%% of the period" \
    [llength $stations] [llength $bank_pins] [expr {100 * $::env(BANK_HOP_AIM)}]]
report_worst_slack -max
