source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Sign-off holds register clock pins to 60 ps at the typical corner. The
# limit is set on every clock path, so that the trees are built to it at the
# slow corner and their inner nets stay as sharp as their leaves.
set_max_transition 60 -clock_path [all_clocks]

# mode
# scan_en is low in function, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ingress, ready and verdict on clk
set core_outside [at_mean_arrival clk]
set ingress [get_ports hdr_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 612 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set_output_delay {*}$core_outside -max 612 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]
set_output_delay {*}$core_outside -max 470 [get_ports verdict_*]
set_output_delay {*}$core_outside -min 0 [get_ports verdict_*]

# apb on pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# scan data moves only in shift, and scan_en is low here, so the chain ends
# at the ports carry nothing; they are bounded by the shift period alone
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# bank outputs
# reason codes stop at 11, so every bank drives perm_rsp_reason[4] low and
# its view has no arc to time the station register behind it
set_case_analysis 0 [get_pins u_bank_*/perm_rsp_reason[4]]

# asynchronous resets
# rst_n feeds the hub's reset synchronizer and one at each spine station,
# presetn the apb's. Both assert at any time and release through two
# stages, so only their wires are bounded, to one period of the
# synchronizer's clock, which keeps the stations within one edge of the hub.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# pclk to clk crossing
# a commit crosses as a four-phase request and acknowledge with the target
# and data held, and the capture register loads at least two clk edges after
# the request is first sampled, so bounding request and data to one clk
# period leaves a whole period before the capture edge
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk crossing
# the acknowledge and the status bits (version, core ready) each pass a
# two-stage synchronizer of their own on pclk, and one pclk period bounds
# each path. The APB side ends a command's wait on the acknowledge low and
# core ready high, which a core reset drops at one edge and nothing orders,
# so where the acknowledge is seen to fall an edge first, BUSY reads 0
# through the reset and the clear (mended by eco/crossing)
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
