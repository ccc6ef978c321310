set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# libraries
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# netlists
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set banks [get_cells -filter "ref_name == $::env(FLAT_BANK)" *]
if {[llength $banks] == 0} {
    puts "flat fail: no instance of $::env(FLAT_BANK) in $::env(FLAT_TOP)"
    exit 1
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# every driver of a load must have parasitics; outputs that drive nothing,
# such as unused SRAM read bits, have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net]] > 0} {
        incr bare
    }
}
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "flat parasitics: $::env(FLAT_EXTRACTION) extraction, $unannotated drivers without parasitics, $bare of them with a load"
if {$bare > 0} {
    puts "flat fail: $bare loaded drivers without parasitics"
}

# constraints
# The port budgets are set against the registers' mean clock arrival, which
# is measured only once the clocks are propagated. In the flat design the
# banks' registers count towards that mean.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the banks' SRAMs have a typical view only, so they take twice the derate,
# as in the bank's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# reports
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

set figures {}
foreach side {max min} {
    lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend figures [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
lassign $figures setup_wns setup_tns hold_wns hold_tns
puts "flat timing: $mode $corner: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns (ps)"
if {$setup_wns < 0} {
    puts "flat fail: $mode $corner setup, WNS $setup_wns ps"
}
if {$hold_wns < 0} {
    puts "flat fail: $mode $corner hold, WNS $hold_wns ps"
}

# worst slack on the port paths of each bank position, clock pin aside
foreach bank [lsort [lmap cell $banks { get_full_name $cell }]] {
    set ports {}
    foreach pin [get_pins $bank/*] {
        if {[get_full_name $pin] ne "$bank/clk"} {
            lappend ports $pin
        }
    }
    set worst {}
    foreach side {max min} {
        set slack {}
        foreach end [find_timing_paths -through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set end_slack [get_property $end slack]
            if {$slack eq "" || $end_slack < $slack} {
                set slack $end_slack
            }
        }
        lappend worst $slack
    }
    lassign $worst setup hold
    if {$setup eq "" || $hold eq ""} {
        puts "flat fail: $mode $corner no timed path through the ports of $bank"
        continue
    }
    puts [format "flat position: %s %s %s setup %.1f hold %.1f (ps)" $mode $corner $bank $setup $hold]
}
