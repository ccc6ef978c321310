# worst setup and hold of each port group, on a given extraction
foreach library $::env(WINDOW_LIBS) {
    read_liberty $library
}
read_db $::env(WINDOW_ODB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

foreach group {hdr_* apb_*} {
    set inputs [get_ports $group -filter "direction == input"]
    set paths_max [find_timing_paths -from $inputs -path_delay max]
    set paths_min [find_timing_paths -from $inputs -path_delay min]
    set setup [format %.1f [sta::time_sta_ui [[lindex $paths_max 0] slack]]]
    set hold [format %.1f [sta::time_sta_ui [[lindex $paths_min 0] slack]]]
    puts "port window: $::env(WINDOW_CORNER) inputs $group setup $setup hold $hold (ps)"
}
foreach group {hdr_ready verdict_* apb_*} {
    set outputs [get_ports $group -filter "direction == output"]
    set paths_max [find_timing_paths -to $outputs -path_delay max]
    set paths_min [find_timing_paths -to $outputs -path_delay min]
    set setup [format %.1f [sta::time_sta_ui [[lindex $paths_max 0] slack]]]
    set hold [format %.1f [sta::time_sta_ui [[lindex $paths_min 0] slack]]]
    puts "port window: $::env(WINDOW_CORNER) outputs $group setup $setup hold $hold (ps)"
}
