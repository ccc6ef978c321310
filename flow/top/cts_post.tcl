# constraints again, with the port budgets taken from the tree's arrivals
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# chain heads in shift
# The scan inputs carry nothing in function and have no hold check there,
# but in shift they arrive at the mean clock arrival, so the first flop of
# each chain needs hold buffers. The flow times function alone, so the
# shift mode's hold check at these inputs is added for the repairs.
set scan_inputs [get_ports scan_in*]
unset_path_exceptions -hold -from $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in* -filter "name != scan_in\[32\]"]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports scan_in[32]]

# ingress hold target
# The ingress window is set by the derates on the whole tree, and sign-off
# reads it closer than the flow does. The repairs aim the ingress registers'
# hold a few picoseconds above the rest.
set ingress_clocks [get_pins -of_objects [get_cells u_ingress.*] -filter "name == CLK"]
set_clock_uncertainty -hold [expr {8 + $::env(INGRESS_HOLD_EXTRA)}] $ingress_clocks

# output hold target
# OUTPUT_HOLD_EXTRA, where set, asks the repairs for that much more hold at
# the verdict outputs: flat timing counts them from the mean
# of every register, the banks' included, which lies later than the top's
# own at the fast corner.
if {[info exists ::env(OUTPUT_HOLD_EXTRA)]} {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::env(OUTPUT_HOLD_EXTRA)}] [get_ports verdict_*]
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "tree built, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}

# scan chains again, by the tree's leaves
source [file join [file dirname [info script]] scan_reorder.tcl]
# spare flops and clock gates, where a layout has them, are kept from here
if {[info exists ::env(SPARE_KEEP)]} {
    source $::env(SPARE_KEEP)
}
estimate_parasitics -placement

# clock drivers with room for routing
# The tree meets the clock-path slew limit on the placement's wires, and
# routing took one long leaf-driver net 0.9 ps over it at the slow corner.
# A tree buffer whose loads see more than CLOCK_SLEW_AIM at any corner is
# taken one size up, until none does.
set clock_sizes [lmap size {2 3 4 5 6f 8 10 12f 16f 24} { expr {"BUFx${size}_ASAP7_75t_L"} }]
for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach inst [get_cells clkbuf_*] {
        set worst 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/Y]] -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        set size [lsearch $clock_sizes [get_property $inst ref_name]]
        if {$worst > $::env(CLOCK_SLEW_AIM) && $size >= 0 && $size < [llength $clock_sizes] - 1} {
            replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
        }
    }
    puts "clock drivers: round $round, $resized taken one size up"
    if {!$resized} break
}
detailed_placement
estimate_parasitics -placement

# bare ports
# Timing-driven global placement took out the port buffers. Each port whose
# net meets logic, an input that drives any cell but a buffer or an output
# that a cell other than a buffer drives, gets a buffer again ahead of the
# repairs.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$term getName] in {clk pclk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set logic [expr {![string match BUF* [[[$iterm getInst] getMaster] getName]]}]
        if {$logic && ([$term getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name port_buffer -net_name port_net
    }
}

# setup and hold at both corners, then the spine hops and hold once more
repair_timing_helper
source [file join [file dirname [info script]] spine_repair.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts [format "after the tree, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
