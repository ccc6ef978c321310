# netlist of the top for the equivalence check, scan off: no taps, no scan
# outputs, which the RTL ties low, and each bank's scan_in pins joined to the
# top's scan_in ports as the RTL joins them (bank n0 to n3 on scan_in[0] to
# [15], s0 to s3 on [16] to [31]). The layout feeds them from the top's
# chains instead; they are read only while scan_en is high, which the check
# holds low.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
# EQ_NETLIST_EDIT, where set, names a script of a release that edits the
# netlist for the proof before the rest
if {[info exists ::env(EQ_NETLIST_EDIT)]} {
    source $::env(EQ_NETLIST_EDIT)
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set joined 0
foreach {bank first} {u_bank_n0 0 u_bank_n1 4 u_bank_n2 8 u_bank_n3 12 u_bank_s0 16 u_bank_s1 20 u_bank_s2 24 u_bank_s3 28} {
    set inst [$block findInst $bank]
    if {$inst eq "NULL"} { error "eq netlist: no $bank" }
    for {set bit 0} {$bit < 4} {incr bit} {
        set port [$block findBTerm "scan_in\[[expr {$first + $bit}]\]"]
        set iterm [$inst findITerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || $iterm eq "NULL"} { error "eq netlist: no scan_in pin for $bank bit $bit" }
        $iterm disconnect
        $iterm connect [$port getNet]
        incr joined
    }
}
puts "eq netlist: $joined bank scan_in pins joined to the top's scan_in ports"
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
