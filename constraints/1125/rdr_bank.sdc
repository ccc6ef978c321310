# Release 1.3, the 1.125 GHz grade: release 1.2's constraints with clk at 889 ps
# in function; the port budgets stay 40% of the period from the mean arrival
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# mode
# Sign-off names the mode (func or shift). The flow runs func timing with
# scan_en left free, so that shift paths are timed and get hold repair.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# Sign-off holds the clock pins of registers to 60 ps at the typical corner.
# The limit is set on every clock path, so that the tree is built to it at the
# slow corner and keeps its internal nets as sharp as its leaves.
set_max_transition 60 -clock_path [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# scan enable
# scan_en selects the shift path of every scan flop and opens every clock
# gate: held low in func and high in shift.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
    # In the flow scan_en is free. It changes only between shift and capture,
    # with a 10 ns shift cycle to settle, so it is given ten cycles of clk.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival, one set for every bank position
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
# the earliest input is the spine station's fast clock-to-output
set input_min 20

# instrument, permission and update requests, reset, scan enable
set requests [get_ports {rst_n scan_en inst_req_* perm_req_* upd_*}]
set_input_delay {*}$outside -max $budget $requests
set_input_delay {*}$outside -min $input_min $requests

# instrument and permission responses
set responses [get_ports {inst_rsp_* perm_rsp_*}]
set_output_delay {*}$outside -max $budget $responses
set_output_delay {*}$outside -min 0 $responses
# Reason codes end at 12, so perm_rsp_reason[4] is tied low and has no path.
set_case_analysis 0 [get_ports {perm_rsp_reason[4]}]

# scan chains
if {$mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget $budget
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
