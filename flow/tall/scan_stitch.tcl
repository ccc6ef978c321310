# scan chains of the tall outline: the strip's, with a walk over both spines
set block [ord::get_db_block]
set band 5.4

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [lindex [lmap input [$inst getITerms] {
                expr {[$input isInputSignal] ? $input : [continue]}
            }] 0]
            if {$iterm eq ""} { return "" }
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# orders flops in bands of equal width, walking each band by turns forward
# and back. Axis 2 bands by y from the north down, axis 1 bands by x from
# the west.
proc serpentine {flops axis} {
    upvar band band
    set across [expr {3 - $axis}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop $axis] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$axis == 2} { set keys [lreverse $keys] }
    set walk {}
    set forward 1
    foreach key $keys {
        set members [lsort -real -index $across [dict get $bands $key]]
        if {!$forward} { set members [lreverse $members] }
        lappend walk {*}[lmap flop $members { lindex $flop 0 }]
        set forward [expr {!$forward}]
    }
    return $walk
}

# the pclk chain ends on the command request, which the apb reset clears, so
# that scan_out[32] is known once the reset has run. The staging registers
# beside it have no reset.
proc end_on_register {walk pattern} {
    set index [lsearch -glob [lmap inst $walk { $inst getName }] $pattern]
    if {$index < 0} {
        utl::error FLW 936 "no scan flop matches $pattern"
    }
    return [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
}

proc stitch {walk chain} {
    for {set i 1} {$i < [llength $walk]} {incr i} {
        set previous [lindex $walk [expr {$i - 1}]]
        [[lindex $walk $i] findITerm SI] connect [net_of [$previous findITerm QN] scan_chain${chain}_$i]
    }
}

# scan flops by clock
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 931 "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# clk chains
# chain k runs from scan_in[k] through a segment of the clk flops into
# scan_in[k % 4] of bank k / 4, whose scan_out already drives scan_out[k].
# In the tall outline one walk runs down the north half of the hub column
# and east along spine A, then down the south half of the hub column and
# east along spine B. It is cut into 32 segments of equal count, and the
# segments go in order to the banks by position, four to the north bank of
# a position and then four to its south bank: positions 0 and 1 stand on
# spine A, 2 and 3 on spine B, so each segment ends on its way to the bank
# it feeds.
source [file join [file dirname [info script]] spines.tcl]
set spines [tall_spines]
lassign [dict get $spines A] a_bottom
lassign [dict get $spines B] - b_top
set hub_middle [expr {($a_bottom + $b_top) / 2}]
set hub_right [ord::dbu_to_microns [[[$block findInst u_bank_n0] getBBox] xMin]]
set parts {hub_north {} spine_A {} hub_south {} spine_B {}}
foreach flop [dict get $flops clk] {
    lassign $flop - x y
    if {$x < $hub_right} {
        dict lappend parts [expr {$y >= $hub_middle ? "hub_north" : "hub_south"}] $flop
    } else {
        dict lappend parts [expr {$y >= $hub_middle ? "spine_A" : "spine_B"}] $flop
    }
}
set walk [concat [serpentine [dict get $parts hub_north] 2] [serpentine [dict get $parts spine_A] 1] \
    [serpentine [dict get $parts hub_south] 2] [serpentine [dict get $parts spine_B] 1]]
utl::info FLW 1013 [format "scan walk: %s" [join [lmap {part list} $parts { format "%s %d" $part [llength $list] }] ", "]]
set count [llength $walk]
for {set segment 0} {$segment < 32} {incr segment} {
    set position [expr {$segment / 8}]
    set row [expr {($segment % 8) / 4}]
    set lane [expr {$segment % 4}]
    set chain [expr {16 * $row + 4 * $position + $lane}]
    set name [expr {$row ? "u_bank_s$position" : "u_bank_n$position"}]
    set bank [$block findInst $name]
    set part [lrange $walk [expr {$segment * $count / 32}] [expr {($segment + 1) * $count / 32 - 1}]]

    # the port's net moves from the bank to the first flop, and the last
    # flop drives the bank's chain
    set bank_in [$bank findITerm "scan_in\[$lane\]"]
    set net [$bank_in getNet]
    $bank_in disconnect
    [[lindex $part 0] findITerm SI] connect $net
    stitch $part $chain
    $bank_in connect [net_of [[lindex $part end] findITerm QN] scan_chain${chain}_bank]
    utl::info FLW 932 "scan chain $chain: [llength $part] flops into $name scan_in\[$lane\]"
}

# pclk chain, from scan_in[32] to scan_out[32]
set walk [end_on_register [serpentine [dict get $flops pclk] 2] {u_apb/command_request*}]
set scan_in [$block findBTerm "scan_in\[32\]"]
set net [$scan_in getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[32\]"]
    $scan_in connect $net
}
[[lindex $walk 0] findITerm SI] connect $net
stitch $walk 32

# the constant that the RTL drives on scan_out[32] goes, with its buffer
set scan_out [$block findBTerm "scan_out\[32\]"]
set old [$scan_out getNet]
$scan_out disconnect
set dead [list $old]
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend dead [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
$scan_out connect [net_of [[lindex $walk end] findITerm QN] scan_chain32_end]
utl::info FLW 933 "scan chain 32: [llength $walk] flops"

# every scan input must now be driven
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    utl::error FLW 934 "$open scan flops have an open SI"
}
utl::info FLW 935 "scan stitch: [llength [dict get $flops clk]] clk flops in 32 chains, [llength $walk] pclk flops in one"

# spare flops and clock gates
# They are kept from here on: in a tall layout the placement's repair sized
# spare_h31's flop up for the scan wire behind it, which the spare check
# fails, where the strip keeps them only from the tree on.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 1018 "spare cells: $kept flops and clock gates kept from the first stitch on"
