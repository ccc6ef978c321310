# Spare cells of the tall outline's hub column, read by flow/spare_create.tcl,
# which makes them, and by flow/spare_check.tcl, which checks them on the
# final layout. Both read it with the layout loaded, and the grid is found
# from it: the hub column west of the banks and the core's north and south
# edges. The rule is the strip's (integration notes, section Spare cells):
# every cell of the hub column within 20 um of a cluster's centre
# (Manhattan), since the hub column's logic, the trunks' buffers and the
# port registers reach over its whole height. Two columns of clusters stand
# at the column's quarter points, at most a quarter of its width from any
# cell across, and the rows are spread evenly over the core's height at
# most 21 um apart, which leaves every cell within a quarter width plus
# 10.5 um of a cluster. The clusters in the APB band at the north end (the
# last 30.24 um) clock their flop by pclk, the others by clk.
#
# A group is {name x y clock masters}: the group's point in um from the
# top's origin (R0), the clock of its flop, and its masters with their
# counts. Each group has one TIELOx1 of its own, which ties every spare
# input of the group but the scan and clock pins.
set spare_tie TIELOx1_ASAP7_75t_R

# eleven cells, one small change with one new register bit, as in the strip
set spare_cluster {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 1
}

set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_left [ord::dbu_to_microns [$spare_core xMin]]
set spare_top [ord::dbu_to_microns [$spare_core yMax]]
set spare_bottom [ord::dbu_to_microns [$spare_core yMin]]
set spare_bank [$spare_block findInst u_bank_n0]
if {$spare_bank eq "NULL"} {
    error "tall spare plan: no u_bank_n0 to bound the hub column"
}
set spare_west_edge [ord::dbu_to_microns [[$spare_bank getBBox] xMin]]
set spare_column [expr {$spare_west_edge - 1.08 - $spare_left}]
set spare_apb_band 30.24
set spare_rows [expr {int(ceil(($spare_top - $spare_bottom) / 21.0))}]
set spare_pitch [expr {($spare_top - $spare_bottom) / $spare_rows}]

set spare_groups {}
set index 0
for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$spare_top - ($row + 0.5) * $spare_pitch}]
    set clock [expr {$y > $spare_top - $spare_apb_band ? "pclk" : "clk"}]
    foreach quarter {0.25 0.75} {
        set x [expr {$spare_left + $quarter * $spare_column}]
        lappend spare_groups [list [format h%02d $index] [format %.2f $x] [format %.2f $y] $clock $spare_cluster]
        incr index
    }
}

# reach: every cell of the hub column within 20 um
set spare_grid_pattern h*
set spare_reach 20.0
set spare_reach_areas {}
set spare_near {}
# the cells that the reach covers: those west of the banks
set spare_reach_west [expr {$spare_west_edge - 1.08}]
