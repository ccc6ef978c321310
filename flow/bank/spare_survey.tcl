set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# kinds of cells
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    switch -glob $master {
        TAPCELL* { return tap }
        FILLER* { return fill }
        DECAP* { return decap }
        TIE* { return tie }
        SDF* - DFF* { return flop }
        ICG* { return clock_gate }
        FA* - HA* { return adder }
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        if {[drives_clock $inst]} { return clock_buffer }
        if {[string match INV* $master]} { return inverter }
        return buffer
    }
    return gate
}

set kinds {sram flop clock_gate clock_buffer buffer inverter adder gate tie tap fill decap}
foreach name $kinds {
    set count($name) 0
    set area($name) 0
}
set logic 0
set logic_area 0
set excluded 0
set modules [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [kind $inst]
    set size [expr {[$master getWidth] * [$master getHeight]}]
    incr count($name)
    set area($name) [expr {$area($name) + $size}]
    if {$name in {sram tap fill decap}} continue
    incr logic
    set logic_area [expr {$logic_area + $size}]
    if {[regexp {(xp|x1p)[0-9]} [$master getName]]} { incr excluded }
    regexp {^(u_[a-z]+)} [$inst getName] -> module
    if {![regexp {^u_[a-z]+} [$inst getName]]} { set module other }
    dict incr modules $module
}
foreach name $kinds {
    puts [format "spare_survey kind %-12s %6d cells %9.2f um2" $name $count($name) [um2 $area($name)]]
}
puts [format "spare_survey cells without srams, taps, fill and decap: %d, %.2f um2" $logic [um2 $logic_area]]
puts "spare_survey by module: [join [lmap {module number} [lsort -stride 2 $modules] { list $module $number }] {, }]"
puts "spare_survey masters that the flow's dont-use list names (xp, x1p): $excluded"

# areas and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set row_area 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
}
set placed [expr {$logic_area + $area(tap)}]
set free_area [expr {$row_area - $placed}]
puts [format "spare_survey core %.2f um2, rows %.2f um2, utilization %.2f%% with the srams, rows %.2f%% taken" \
    [um2 $core_area] [um2 $row_area] [expr {100.0 * ($placed + $area(sram)) / $core_area}] \
    [expr {100.0 * $placed / $row_area}]]
puts [format "spare_survey free rows %.2f um2, of which fill %.2f and decap %.2f" \
    [um2 $free_area] [um2 $area(fill)] [um2 $area(decap)]]

# free runs: sites covered by nothing but fill and decap
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[kind $inst] in {fill decap sram}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set free_runs [dict create]
dict for {y segments} $rows_at {
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment $segments {
        lassign $segment x0 x1
        set cursor $x0
        foreach cell [concat $cells [list [list $x1 $x1]]] {
            lassign $cell cx0 cx1
            if {$cx1 <= $x0 || $cx0 > $x1} continue
            if {$cx0 > $cursor} {
                dict lappend free_runs $y [list $cursor $cx0 [expr {($cx0 - $cursor) / $site_width}]]
            }
            set cursor [expr {max($cursor, $cx1)}]
        }
    }
}
foreach sites {7 18 25} {
    set total 0
    dict for {y list} $free_runs {
        foreach run $list {
            if {[lindex $run 2] >= $sites} { incr total }
        }
    }
    puts "spare_survey free runs of $sites sites or more: $total"
}

# groups of the reason logic
proc extent {label insts} {
    if {![llength $insts]} { utl::error FLW 990 "no cells in $label" }
    set xs [lsort -integer [lmap inst $insts { lindex [centre $inst] 0 }]]
    set ys [lsort -integer [lmap inst $insts { lindex [centre $inst] 1 }]]
    set n [llength $xs]
    puts [format "spare_survey %s: %d cells, x %.1f to %.1f, y %.1f to %.1f um, middle half x %.1f to %.1f, y %.1f to %.1f um" \
        $label $n [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]] \
        [um [lindex $xs [expr {$n / 4}]]] [um [lindex $xs [expr {3 * $n / 4}]]] \
        [um [lindex $ys [expr {$n / 4}]]] [um [lindex $ys [expr {3 * $n / 4}]]]]
}
set entitle {}
set update {}
foreach inst [$block getInsts] {
    if {[kind $inst] in {fill decap tap}} continue
    if {[string match u_entitle/* [$inst getName]]} { lappend entitle $inst }
    if {[string match u_update/* [$inst getName]]} { lappend update $inst }
}
extent "entitlement check" $entitle
extent "update receiver" $update

# the permission compare is the cone from the compare registers and the
# permission SRAMs to the next register, short of the entitlement check
set permission {}
set front {}
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_perm.compare_* $name]} {
        lappend permission $inst
        lappend front $inst
        dict set seen $name 1
    } elseif {[string match u_perm.*u_macro $name]} {
        lappend front $inst
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach sink [$net getITerms] {
                set other [$sink getInst]
                set name [$other getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[kind $other] in {flop sram} || [regexp {^(u_entitle|u_phase)/} $name]} continue
                lappend permission $other
                lappend next $other
            }
        }
    }
    set front $next
}
extent "permission compare" $permission

# the plan's slices, west to east between the SRAM columns
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
}
set edges [lsort -integer -unique $edges]
puts "spare_survey column edges: [lmap edge $edges { format %.3f [um $edge] }] um"
foreach {label group} [list "entitlement check" $entitle "permission compare" $permission] {
    set slices [dict create]
    foreach inst $group {
        set x [lindex [centre $inst] 0]
        dict lappend slices [llength [lmap edge $edges { if {$x > $edge} { set edge } else continue }]] $inst
    }
    foreach slice [lsort -integer [dict keys $slices]] {
        extent "$label, slice $slice" [dict get $slices $slice]
    }
}

# distance from a cell to the middle of the nearest free run that fits a
# spare of the given width
proc nearest_run {x y sites} {
    set best 1e12
    set width [expr {$sites * $::site_width}]
    dict for {row_y list} $::free_runs {
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$dy >= $best} continue
        foreach run $list {
            lassign $run x0 x1 length
            if {$length < $sites} continue
            set low [expr {$x0 + $width / 2}]
            set high [expr {$x1 - $width / 2}]
            set dx [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
            set best [expr {min($best, $dx + $dy)}]
        }
    }
    return $best
}
foreach {label group} [list "entitlement check" $entitle "permission compare" $permission] {
    foreach {master sites} {AND4x1 7 ICGx1 18 SDFHx1 25} {
        set distances [lsort -real [lmap inst $group { nearest_run {*}[centre $inst] $sites }]]
        set n [llength $distances]
        puts [format "spare_survey %s to a free run for %s: median %.2f um, 90%% %.2f um, worst %.2f um" \
            $label $master [um [lindex $distances [expr {$n / 2}]]] \
            [um [lindex $distances [expr {int(0.9 * ($n - 1))}]]] [um [lindex $distances end]]]
    }
}

# free share of the rows in square bins of the grid pitch
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
proc add_to_bins {bins_name y x0 x1} {
    upvar $bins_name bins
    for {set x $x0} {$x < $x1} {set x $end} {
        set end [expr {min($x1, ($x / $::pitch + 1) * $::pitch)}]
        dict incr bins "[expr {$x / $::pitch}] [expr {$y / $::pitch}]" [expr {($end - $x) * $::row_height}]
    }
}
set free_bins [dict create]
set row_bins [dict create]
dict for {y list} $free_runs {
    foreach run $list { add_to_bins free_bins $y {*}[lrange $run 0 1] }
}
dict for {y segments} $rows_at {
    foreach segment $segments { add_to_bins row_bins $y {*}$segment }
}
set shares {}
dict for {key rows} $row_bins {
    if {$rows < $pitch * $pitch / 2} continue
    set free [expr {[dict exists $free_bins $key] ? [dict get $free_bins $key] : 0}]
    lappend shares [list [expr {100.0 * $free / $rows}] $key]
}
set shares [lsort -real -index 0 $shares]
set n [llength $shares]
lassign [lindex $shares 0] lowest key
puts [format "spare_survey %s um bins with rows over half their area: %d, free share lowest %.1f%% (bin at %.0f %.0f um), median %.1f%%" \
    $::env(SPARE_PITCH) $n $lowest {*}[lmap index $key { expr {($index + 0.5) * $::env(SPARE_PITCH)} }] \
    [lindex $shares [expr {$n / 2}] 0]]

# cost of a spare set given as master and count pairs
if {[info exists ::env(SPARE_SET)]} {
    set spare_area 0
    set spare_cells 0
    foreach {name number} $::env(SPARE_SET) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 991 "no master $name" }
        set spare_area [expr {$spare_area + $number * [$master getWidth] * [$master getHeight]}]
        incr spare_cells $number
    }
    puts [format "spare_survey spare set: %d cells, %.2f um2, %.2f%% of the cells and %.2f%% of the cell area, utilization %.2f%% with the srams, %.2f%% of the decap area" \
        $spare_cells [um2 $spare_area] [expr {100.0 * $spare_cells / $logic}] [expr {100.0 * $spare_area / $logic_area}] \
        [expr {100.0 * ($placed + $area(sram) + $spare_area) / $core_area}] [expr {100.0 * $spare_area / $area(decap)}]]
}

# cells that an ECO added, from its log, with the distance to the farthest
# pin that each one joins and the routed length of those nets
if {[info exists ::env(ECO_LOG)]} {
    set log [open $::env(ECO_LOG)]
    set added {}
    foreach line [split [read $log] "\n"] {
        if {[regexp {^eco cell (\S+) (\S+) at } $line -> name]} { lappend added $name }
    }
    close $log
    if {![llength $added]} { utl::error FLW 992 "no eco cell lines in $::env(ECO_LOG)" }
    set nets [dict create]
    foreach name $added {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 993 "no instance $name" }
        lassign [centre $inst] x y
        set farthest 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] 1
            foreach other [$net getITerms] {
                lassign [centre [$other getInst]] ox oy
                set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
            }
        }
        puts [format "spare_survey eco cell %s %s at %.2f %.2f, farthest pin %.2f um" $name \
            [[$inst getMaster] getName] [um $x] [um $y] [um $farthest]]
    }
    sta::redirect_string_begin
    report_wire_length -net [dict keys $nets] -detailed_route
    set report [sta::redirect_string_end]
    set lengths [lsort -real [lmap {line length} [regexp -all -inline -line {wire length: ([0-9.]+)um} $report] { set length }]]
    if {[llength $lengths] != [dict size $nets]} {
        utl::error FLW 994 "[llength $lengths] wire lengths for [dict size $nets] nets"
    }
    puts [format "spare_survey eco nets: %d signal nets, %.1f um routed, median %.1f um, longest %.1f um" \
        [llength $lengths] [tcl::mathop::+ {*}$lengths] [lindex $lengths [expr {[llength $lengths] / 2}]] [lindex $lengths end]]
}

# clock leaves of the flops
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[kind $inst] eq "flop"} { dict incr leaves [[[$inst findITerm CLK] getNet] getName] }
}
set sizes [lsort -integer [dict values $leaves]]
puts [format "spare_survey clock leaves: %d nets, flops a leaf least %d, median %d, most %d" [dict size $leaves] \
    [lindex $sizes 0] [lindex $sizes [expr {[llength $sizes] / 2}]] [lindex $sizes end]]
