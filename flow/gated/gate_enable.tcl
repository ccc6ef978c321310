foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

read_spef $::env(FLAT_TOP_SPEF)
foreach bank [get_cells -filter "ref_name == $::env(FLAT_BANK)" *] {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# worst setup slack at each new gate's enable, a gate of the banks taken
# over all eight and a station gate over its copies at the leaves
set worst {}
foreach pin [get_pins -hierarchical */ENA] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {(u_sram\.u_clock_gate|u_(input|compare|select|check|read|inst|perm|upd)_gate)} $name]} continue
    regsub {^u_bank_[ns][0-3]/} $name {bank/} gate
    regsub {_leaf[0-9]+$} $gate {} gate
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        puts "gate fail: $name has no timed enable"
        continue
    }
    if {![dict exists $worst $gate] || $slack < [lindex [dict get $worst $gate] 0]} {
        dict set worst $gate [list $slack [expr {[dict exists $worst $gate] ? [lindex [dict get $worst $gate] 1] + 1 : 1}]]
    } else {
        dict set worst $gate [list [lindex [dict get $worst $gate] 0] [expr {[lindex [dict get $worst $gate] 1] + 1}]]
    }
}
set failures 0
foreach gate [lsort [dict keys $worst]] {
    lassign [dict get $worst $gate] slack count
    puts [format "gate enable: %s setup slack %.1f ps, worst of %d" $gate $slack $count]
    if {$slack < 0} {
        puts "gate fail: $gate setup slack [format %.1f $slack] ps"
        incr failures
    }
}
puts "gate enable: [dict size $worst] gates, $failures failures"
