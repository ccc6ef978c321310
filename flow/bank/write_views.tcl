# the session holds one corner, so the view gets that corner's delays alone
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name rdr_bank_$corner -cell_name rdr_bank $::env(VIEWS_DIR)/rdr_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rdr_bank.lef
}
