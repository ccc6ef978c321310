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

# scan enable
# scan_en runs from the north edge to the far end of spine B, about 770 um.
# On the routed wires of the tall layouts its net into position 3's
# stations, a BUFx2 with 40 loads, reached 345 to 362 ps of slew, over the
# scan flops' 320 ps limit: function mode holds scan_en at 0, and the
# repairs leave a constant net as it is. With that case lifted, the design
# is repaired once more with a fifth of each slew limit in hand for the
# routed wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# bare ports
# In one tall layout the repairs of this stage put the hub's reset
# synchronizer on rst_n itself, which sign-off's rule of a buffer at every
# port fails. Each port whose net meets logic gets a buffer again, as ahead
# of the repairs.
set bare {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$term getName] in {clk pclk}} continue
    foreach iterm [$net getITerms] {
        set logic [expr {![string match BUF* [[[$iterm getInst] getMaster] getName]]}]
        if {$logic && ([$term getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
            lappend bare [$term getName]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name port_buffer -net_name port_net
            break
        }
    }
}
if {[llength $bare]} {
    detailed_placement
    check_placement -verbose
}
utl::info FLW 1016 "bare ports after the repairs: [expr {[llength $bare] ? [join $bare {, }] : "none"}]"
