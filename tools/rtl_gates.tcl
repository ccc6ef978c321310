# gatesyn tools/rtl_gates.tcl, with EQUIV_TOP, EQUIV_LIST (a file list),
# EQUIV_GATES (the output) and EQUIV_LIBS and EQUIV_BLACKBOXES as for
# tools/eqcheck_rtl.sh
foreach lib $::env(EQUIV_LIBS) {
    read_liberty $lib
}

set sources {}
set list_file [open $::env(EQUIV_LIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file

set rtl_options {}
if {[info exists ::env(EQUIV_BLACKBOXES)]} {
    foreach module $::env(EQUIV_BLACKBOXES) {
        lappend rtl_options -blackbox $module
    }
}
read_rtl -top $::env(EQUIV_TOP) {*}$rtl_options {*}$sources

# registers stay as written, so that the proof can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# generic gates after bit blasting, before any mapping to cells
synthesize -dump blast=$::env(EQUIV_GATES) -stop_after blast
