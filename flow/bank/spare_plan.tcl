# Spare cells of the bank (integration notes, section Spare cells), read by
# flow/spare_create.tcl, which makes them, and by flow/spare_check.tcl,
# which checks them on the final layout.
#
# A group is {name x y clock masters}: the group's point in um from the
# bank's origin (R0), the clock of its flops and clock gate, and its masters
# with their counts. Each group has one TIELOx1 of its own, which ties every
# spare input of the group but the scan and clock pins.
set spare_tie TIELOx1_ASAP7_75t_R

# eleven cells, one small change with one new register bit
set spare_cluster {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
# the second cluster at the foot of each channel, with a clock gate, for
# the permission compare
set spare_cluster_gate [concat $spare_cluster {ICGx1_ASAP7_75t_L 1}]
# the entitlement group: the 17 cells of the release 1.2 change cell for
# cell and 32 more, in two parts with a tie cell each
set spare_entitle_0 {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 6
    OR4x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2
    AO21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
}
set spare_entitle_1 {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 6
    OR4x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XNOR2x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 1
    ICGx1_ASAP7_75t_L 1
}

set spare_groups {}
set index 0
proc spare_grid {x y masters} {
    upvar 1 spare_groups spare_groups index index
    lappend spare_groups [list [format c%02d $index] $x $y clk $masters]
    incr index
}
# port band, y = 1.08 um to 31.03 um: eight columns, two rows
foreach y {8.57 23.54} {
    for {set k 0} {$k < 8} {incr k} {
        spare_grid [format %.2f [expr {10.90 + 19.64 * $k}]] $y $spare_cluster
    }
}
# channels A and B, six rows 20 um apart from the north edge down, and the
# phase-table slot, two columns of seven rows 18.5 um apart: with the six
# rows 21.2 um apart of the integration notes, cells of release 1.3's slot
# lay 23.0 um from the nearest cluster, at the slot's reach
foreach x {27.31 131.97} {
    for {set k 0} {$k < 6} {incr k} {
        spare_grid $x [format %.2f [expr {148.10 - 20.0 * $k}]] $spare_cluster
    }
}
foreach x {67.13 92.15} {
    for {set k 0} {$k < 7} {incr k} {
        spare_grid $x [format %.2f [expr {149.00 - 18.5 * $k}]] $spare_cluster
    }
}
# the second cluster at each channel's foot
spare_grid 27.31 36.00 $spare_cluster_gate
spare_grid 131.97 36.00 $spare_cluster_gate
# the entitlement group, between the compare and response registers of the
# check
lappend spare_groups [list e0 77.50 24.50 clk $spare_entitle_0]
lappend spare_groups [list e1 84.50 18.50 clk $spare_entitle_1]

# reach of the grid: every cell of the bank within 20 um (Manhattan, cell
# centre to the centre of the nearest grid cluster), 23 um in the
# phase-table slot; the entitlement group within 10 um of most of the check
set spare_grid_pattern c*
set spare_reach 20.0
set spare_reach_areas {{53.55 31.03 105.73 158.22 23.0}}
set spare_near {{e* u_entitle/* 10.0 0.5}}
