set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set spine_middle [expr {$die_top / 2}]

proc port_bits {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    lsort -dictionary $names
}

# places pins at a fixed step along the west edge (downward from y) or the
# north edge (eastward from x), in the order given.
proc place_row {names edge start step} {
    upvar die_top die_top
    set at $start
    foreach name $names {
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer M4 -location [list 0 $at] -force_to_die_boundary
            set at [expr {$at - $step}]
        } else {
            place_pin -pin_name $name -layer M5 -location [list $at $die_top] -force_to_die_boundary
            set at [expr {$at + $step}]
        }
    }
}

# clock and reset at the spine
place_row {clk rst_n} west [expr {$spine_middle + 0.96}] 1.92

# ingress above the spine, ready nearest the reset, verdict below, most
# significant bit first
set west_step 0.48
set ingress [concat [lreverse [port_bits hdr_data*]] hdr_valid hdr_ready]
place_row $ingress west [expr {$spine_middle + 3.84 + [llength $ingress] * $west_step}] $west_step
set verdict [concat verdict_valid [lreverse [port_bits verdict_data*]]]
place_row $verdict west [expr {$spine_middle - 3.84}] $west_step

# apb and scan over the hub
set north [concat pclk presetn [port_bits apb_*] scan_en [port_bits scan_in*] [port_bits scan_out*]]
set north_step [expr {($::env(TOP_HUB_WIDTH) - 1.0) / [llength $north]}]
place_row $north north 0.5 $north_step
