# netlist for the equivalence proof: no taps, no scan outputs, which the RTL
# ties low, and each spare flop that holds a new register under the name
# that synthesis gives that register
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
source $::env(METAL_MAP)
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach pair $metal_registers {
    lassign $pair spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { utl::error FLW 962 "no spare $spare" }
    set name "[string map {. /} $register]\$_DFF_P_"
    $inst rename $name
    puts "metal pair: $spare as $name"
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
