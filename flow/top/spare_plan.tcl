# Spare cells of the top's hub column (hash, route, context, update, APB,
# ingress and verdict logic), read by flow/spare_create.tcl, which makes
# them, and by flow/spare_check.tcl, which checks them on the final layout.
# The plan and its reach are derived in the integration notes, section
# Spare cells, from the slack of the hub's registers in release 1.3.
#
# A group is {name x y clock masters}: the group's point in um from the
# top's origin (R0), the clock of its flop, and its masters with their
# counts. Each group has one TIELOx1 of its own, which ties every spare
# input of the group but the scan and clock pins.
set spare_tie TIELOx1_ASAP7_75t_R

# eleven cells, one small change with one new register bit, as in the bank;
# buffers and inverters in LVT, the flavour that the top's list leaves them
set spare_cluster {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1
    INVx1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_R 1
}

# two columns at the quarter points of the hub column (x = 1.08 um to
# 30.22 um), eleven rows 22 um apart from the north edge down over the part
# of the column that holds logic (y = 121 um to 351 um in release 1.3); the
# clusters in the APB band at the north end (the last 30.24 um) clock their
# flop by pclk, the others by clk
set spare_groups {}
set index 0
for {set k 0} {$k < 11} {incr k} {
    set y [expr {341.0 - 22.0 * $k}]
    set clock [expr {$y > 351.0 - 30.24 ? "pclk" : "clk"}]
    foreach x {8.36 22.94} {
        lappend spare_groups [list [format h%02d $index] $x [format %.2f $y] $clock $spare_cluster]
        incr index
    }
}

# reach: every cell of the hub column within 20 um (Manhattan, cell centre
# to the centre of the nearest cluster)
set spare_grid_pattern h*
set spare_reach 20.0
set spare_reach_areas {}
set spare_near {}
# the cells that the reach covers: those west of the banks
set spare_reach_west 30.22
