# the hub column of a final top, for the plan of its spare cells: where its
# cells stand, and the setup slack of its registers at the slow corner on
# the sign-off extraction (SURVEY_SPEF)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(SURVEY_SPEF)
set block [ord::get_db_block]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set hub_right [expr {[ord::dbu_to_microns [[[$block findInst u_bank_n0] getBBox] xMin]] - $halo}]

# cells west of the banks, by module and in 10 um bands of y
set modules [dict create]
set bands [dict create]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $hub_right} continue
    set module other
    regexp {^(u_[a-z_]+)} [$inst getName] -> module
    dict incr modules $module
    dict incr bands [expr {int($y / 10) * 10}]
    lappend xs $x
    lappend ys $y
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
puts [format "survey hub: %d cells west of x = %.2f um, x %.2f to %.2f um, y %.2f to %.2f um" \
    [llength $xs] $hub_right [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
puts "survey hub modules: [join [lmap {module count} [lsort -stride 2 $modules] { list $module $count }] {, }]"
puts "survey hub bands of y: [join [lmap band [lsort -integer [dict keys $bands]] { format %d:%d $band [dict get $bands $band] }] { }]"

# setup slack at each register's data input; the ingress registers take
# the header pins directly and are counted apart
set logic {}
set ingress {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[ord::dbu_to_microns [[$inst getBBox] xMin]] >= $hub_right} continue
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack eq "" || $slack > 1e6} continue
    if {[string match u_ingress.* [$inst getName]]} { lappend ingress $slack } else { lappend logic $slack }
}
foreach {label list} [list "hub registers but ingress" $logic "ingress registers" $ingress] {
    set list [lsort -real $list]
    set n [llength $list]
    puts [format "survey slack, %s: %d, worst %.1f ps, 1%% %.1f ps, 5%% %.1f ps, 10%% %.1f ps, median %.1f ps" $label $n \
        [lindex $list 0] [lindex $list [expr {int(0.01 * ($n - 1))}]] [lindex $list [expr {int(0.05 * ($n - 1))}]] \
        [lindex $list [expr {int(0.10 * ($n - 1))}]] [lindex $list [expr {($n - 1) / 2}]]]
    foreach bound {107 150 200} {
        puts [format "survey slack, %s: %d under %d ps" $label [llength [lmap slack $list { expr {$slack < $bound ? $slack : [continue]} }]] $bound]
    }
}
