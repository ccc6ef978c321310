# Spare cells, made after the first global placement and ahead of the scan
# stitching (SPARE_AFTER_CREATE, sourced last), so that the stitching and
# the tree take the spare flops as they take every other flop. The groups
# come from SPARE_PLAN. Each group's cells stand in up to three rows around
# the group's point, and detailed placement legalizes them there.
#
# Every input of a spare is tied by the group's TIELOx1, but SI (left to the
# stitching), SE (on scan_en) and CLK (on the group's clock port net). Every
# output is left open. Gates, tie cells and tie nets are dont_touch from
# here; flops and clock gates only once the tree is built
# (flow/spare_keep.tcl), since a dont_touch flop stops the tree builder.
source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$row_height getHeight]]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 960 "spare cells: no net on port $name"
    }
    return [$bterm getNet]
}
set scan_enable [port_net scan_en]

set made 0
foreach group $spare_groups {
    lassign $group name x y clock masters
    set clock_net [port_net $clock]

    # the tie cell and its net
    set tie_master [$db findMaster $spare_tie]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
    set tie_net [odb::dbNet_create $block spare_${name}_low]
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
    }
    set cells [list $tie]

    foreach {master_name count} $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 961 "spare cells: no master $master_name" }
        regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> short
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $short]_$i]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                switch [[$iterm getMTerm] getName] {
                    SI { }
                    SE { $iterm connect $scan_enable }
                    CLK { $iterm connect $clock_net }
                    default { $iterm connect $tie_net }
                }
            }
            lappend cells $inst
        }
    }

    # up to three rows, the widest cells first, centred on the point
    set width 0
    foreach inst $cells { set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] }
    set rows [expr {min(3, [llength $cells])}]
    set span [expr {$width / $rows}]
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    set cursor [expr {$x - $span / 2}]
    set row 0
    foreach inst $cells {
        set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$cursor + $cell_width > $x + $span / 2 + 0.5 && $row < $rows - 1} {
            incr row
            set cursor [expr {$x - $span / 2}]
        }
        set cell_y [expr {$y + ($row - ($rows - 1) / 2.0) * $row_height - $row_height / 2}]
        $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $cell_y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
        incr made
        set master_name [[$inst getMaster] getName]
        if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}
utl::info FLW 962 "spare cells: $made in [llength $spare_groups] groups"

# supplies of the new cells
global_connect

source $::env(SPARE_AFTER_CREATE)
