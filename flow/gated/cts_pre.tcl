set block [ord::get_db_block]

# clock wires
set_wire_rc -clock -layer M5

# clock gates in the tree's flavour
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# SRAM clocks
# Each SRAM's clock gate steps aside while the tree is built, and the SRAM
# clock pin gets placeholder buffers ahead of it. The tree balances the SRAM
# pins with the registers through them, and so brings an early branch to
# each SRAM, ending in a driver of its own. The hook after the tree takes the
# placeholders out, puts the gate back between the branch and that driver,
# and tunes the driver.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [[$pin getNet] getFirstDriverInst]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
        || [llength [[$pin getNet] getITerms]] != 2} {
        utl::error FLW 938 "the clock of [$inst getName] has no gate of its own"
    }
    set root [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    $pin disconnect
    $pin connect $root

    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # the pins face the channel: east of a mirrored column, west of the others,
    # and the buffers stand clear of the 1.08 um halo
    set step [expr {[string match *MY* [$inst getOrient]] ? 2.16 : -2.16}]
    set load [get_pins [$inst getName]/clk]
    set stages {}
    foreach cell [lrepeat $::env(SRAM_CLOCK_PLACEHOLDER_COUNT) [lindex $::env(SRAM_CLOCK_PLACEHOLDERS) 0]] {
        set stage [insert_buffer -buffer_cell $cell -load_pins $load \
            -location [list [expr {$x + $step * ([llength $stages] + 1)}] $y] \
            -buffer_name sram_clock_placeholder -net_name sram_clock]
        set load [get_pins [get_full_name $stage]/A]
        lappend stages $stage
    }
    set_dont_touch $stages
}
