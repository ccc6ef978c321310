# The session holds one corner, so that the view gets that corner's delays
# alone. The constraints have no driving cell, which the timing model would
# count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# sign-off's order, the SPEF before and after the constraints
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set corner $::env(CORNERS)
write_timing_model -library_name rdr_$corner -cell_name rdr $::env(VIEWS_DIR)/rdr_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rdr.lef
}
