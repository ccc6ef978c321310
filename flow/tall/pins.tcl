# pins of the tall outline
# The ports, their edges and their order are the strip's, placed by the
# strip's own rule: clk and rst_n at the middle of the west edge, message in
# above them and the verdict below, APB and scan eastward over the hub
# column on the north edge. In the tall outline the middle of the west edge
# lies between the two spines, where the hub stands, so the rule holds the
# pins around the hub. The middle is checked against the outline first.
set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2}]
set height [ord::dbu_to_microns [$die dy]]
set width [ord::dbu_to_microns [$die dx]]
if {$height < 1.8 * $width} {
    utl::error FLW 1001 [format "tall pins: the outline is %.2f x %.2f um, not tall" $width $height]
}
source [file join [file dirname [info script]] .. top pins.tcl]
utl::info FLW 1002 [format "tall pins: clk and rst_n about y = %.2f um, the middle of a %.2f um west edge" $middle $height]
