# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
# Liberty files, barred cells, kept modules, black boxes and parameters of
# the top come from the environment (SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_KEEP,
# SYNTH_BLACKBOXES, SYNTH_PARAMETERS).
lassign $argv top file_list sdc_file out_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set_thread_count [env_or SYNTH_THREADS 4]

# libraries, standard cells first for the units
foreach lib [env_or SYNTH_LIBS {}] {
    read_liberty $lib
}
set_dont_use [env_or SYNTH_DONT_USE {}]

# sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file

set rtl_options {}
foreach module [env_or SYNTH_BLACKBOXES {}] {
    lappend rtl_options -blackbox $module
}
foreach parameter [env_or SYNTH_PARAMETERS {}] {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$sources

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set keep [env_or SYNTH_KEEP {}]
if {$keep ne ""} {
    set_keep_hierarchy {*}$keep
}

link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
report_results
