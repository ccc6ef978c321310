# four columns of SRAMs against the north edge, one way a column, the
# 256x128 above the 256x64; columns 0 and 2 are mirrored so that the pins of
# each pair face the logic channel between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set records [instances_of $block fakeram_256x128]
set permissions [instances_of $block fakeram_256x64]
if {[llength $records] != 4 || [llength $permissions] != 4} {
    utl::error FLW 901 "expected four SRAMs of each size"
}

# x on the site grid, y on the M4 tracks that the SRAM pins use
set site 0.054
set m4_pitch 0.048
set sram_width [expr {double([[[lindex $records 0] getMaster] getWidth]) / $dbu}]
set record_height [expr {double([[[lindex $records 0] getMaster] getHeight]) / $dbu}]
set permission_height [expr {double([[[lindex $permissions 0] getMaster] getHeight]) / $dbu}]
proc snap {value grid origin direction} {
    set steps [expr {($value - $origin) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [format %.3f [expr {$origin + $steps * $grid}]]
}

set channel $::env(BANK_CHANNEL)
set columns [list \
    [list $core_left MY] \
    [list [snap [expr {$core_left + $sram_width + $channel}] $site $core_left up] R0] \
    [list [snap [expr {$core_right - 2 * $sram_width - $channel}] $site $core_left down] MY] \
    [list [snap [expr {$core_right - $sram_width}] $site $core_left down] R0]]
set record_y [snap [expr {$core_top - $record_height}] $m4_pitch 0 down]

# The 256x64 stands two M4 pitches below the 256x128. The macros' M4
# blockages count as wide metal, which needs 0.072 um to the lowest pin of the
# upper macro and to the other blockage.
set permission_y [format %.3f [expr {$record_y - 2 * $m4_pitch - $permission_height}]]

foreach column $columns record $records permission $permissions {
    lassign $column x orientation
    place_macro -macro_name [$record getName] -location [list $x $record_y] -orientation $orientation -exact
    place_macro -macro_name [$permission getName] -location [list $x $permission_y] -orientation $orientation -exact
    $record setPlacementStatus FIRM
    $permission setPlacementStatus FIRM
}

# fences, for the instances of kept modules found in the netlist by module name
set netlist_file [open $::env(RESULTS_DIR)/1_2_yosys.v]
set netlist [read $netlist_file]
close $netlist_file
proc module_instance {netlist module} {
    if {![regexp -line "^\\s*${module}\\S*\\s+(\\S+)\\s*\\(" $netlist -> name]} {
        utl::error FLW 902 "no instance of $module in the netlist"
    }
    return $name
}
proc fence {block name type box members} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}
proc members_of {block prefixes} {
    set found {}
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match "$prefix/*" [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
proc dbu_box {dbu x0 y0 x1 y1} {
    lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }
}

# phase table
# The rdr_phase_table instance fills the slot between the pairs, from the top
# of the port band to the north edge, and nothing else enters it.
set phase_table [module_instance $netlist rdr_phase_table]
set slot_left [expr {[lindex $columns 1 0] + $sram_width + $halo}]
set slot_right [expr {[lindex $columns 2 0] - $halo}]
set members [members_of $block $phase_table]
fence $block phase_table EXCLUSIVE [dbu_box $dbu $slot_left $permission_y $slot_right $core_top] $members
puts [format "phase table %s: %d cells in %.1f x %.1f um" $phase_table [llength $members] \
    [expr {$slot_right - $slot_left}] [expr {$core_top - $permission_y}]]

# port band
# The entitlement check, the update receiver and every register next to a
# port stay in the band along the south edge. Other cells, such as the port
# buffers, may share it.
set band_top [expr {$permission_y - $halo}]
set members [members_of $block [lmap module {rdr_entitle rdr_bank_update} { module_instance $netlist $module }]]
proc flop_on {net pin} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
            return [$iterm getInst]
        }
    }
    return ""
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [lmap iterm [$net getITerms] {
            expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}
        }]
    } else {
        set flops [flop_on $net QN]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^INV} [[$inst getMaster] getName]]} {
                lappend flops [flop_on [[$inst findITerm A] getNet] QN]
            }
        }
    }
    foreach flop $flops {
        if {$flop ne "" && [$flop getGroup] eq "NULL" && $flop ni $members} {
            lappend members $flop
        }
    }
}
fence $block port_band INCLUSIVE [dbu_box $dbu $core_left $core_bottom $core_right $band_top] $members
puts [format "port band: %d cells in %.1f x %.1f um" [llength $members] \
    [expr {$core_right - $core_left}] [expr {$band_top - $core_bottom}]]
