# Release 1.3, the 1.125 GHz grade: release 1.2's constraints with clk at 889 ps
# in function; shift keeps 10 ns on every clock, as in release 1.2
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Sign-off holds register clock pins to 60 ps at the typical corner. The
# limit is set on every clock path, so that the trees are built to it at the
# slow corner and their inner nets stay as sharp as their leaves.
set_max_transition 60 -clock_path [all_clocks]

# mode
# scan_en is high through the whole shift, which also holds every clock
# gate open
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan chains on clk
set core_outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_en scan_in[*]} -filter "name != scan_in\[32\]"]
set core_scan_out [get_ports scan_out[*] -filter "name != scan_out\[32\]"]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# scan chain on pclk
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports scan_in[32]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[32]]
set_output_delay {*}$apb_outside -max 5000 [get_ports scan_out[32]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[32]]

# functional ports
# the ingress, verdict and apb ports carry nothing while the chains shift,
# so they are bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -from [get_ports {hdr_* apb_*} -filter "direction == input"]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {hdr_* verdict_* apb_*} -filter "direction == output"]
set_false_path -hold -from [get_ports {hdr_* apb_*} -filter "direction == input"]
set_false_path -hold -to [get_ports {hdr_* verdict_* apb_*} -filter "direction == output"]

# bank outputs
# reason codes stop at 12, so every bank drives perm_rsp_reason[4] low and
# its view has no arc to time the station register behind it
set_case_analysis 0 [get_pins u_bank_*/perm_rsp_reason[4]]

# asynchronous resets
# rst_n feeds the hub's reset synchronizer and one at each spine station,
# presetn the apb's. Both assert at any time and release through two
# stages, so only their wires are bounded, to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk stay unrelated in shift, and no chain mixes them, so the
# functional crossings keep their bound of one destination period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
