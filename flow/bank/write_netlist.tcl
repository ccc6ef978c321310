# netlist for the equivalence check: no taps, and no scan outputs, which the
# RTL ties low
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
