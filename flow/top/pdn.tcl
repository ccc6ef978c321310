# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails and the M5 and M6 straps feed the cells of the hub, the spine and the
# channels. M7 joins them to the M8 and M9 mesh, which covers the whole die
# and carries the top's supply pins. At the first pitches of 10.8 um (M5 and
# M6) and 21.6 um (M8 and M9) the static drop reached 2.3% under the hub's
# clock root and the banks, against the top's 1.5%. The M5, M6 and M9 straps
# are twice as dense now.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
# M8 carries each bank's current across to the fed M9 straps, so it has a
# strap of each rail every 5.4 um. The offset places each VSS strap over the
# VSS pins of both bank rows, which lie 1.03 um apart because the south row
# is mirrored.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V6 and V8 cut spacing, so both are pitched
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank grid
# M7 straps over each bank join its M6 supply pins to the M8 mesh, a strap
# of each rail every 2.7 um. The drop analysis draws a bank pin's whole
# current at the middle of the pin, so one pair is centred on the bank's
# middle, 79.65 um from its west edge.
define_pdn_grid -name bank -macro -cells {^rdr_bank$} -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.806
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}
