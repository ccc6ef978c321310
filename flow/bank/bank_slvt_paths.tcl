set platform $::env(PLATFORM_DIR)
define_corners slow
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        read_liberty -corner slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner slow $platform/lib/NLDM/$macro.lib
}

set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $platform/setRC.tcl
read_spef $results/6_final.spef

# worst setup path through the output of each SLVT cell, slow corner
set block [ord::get_db_block]
set out [open $::env(PATHS_FILE) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set cell [sta::find_instance [$inst getName]]
    set pins {}
    set iterator [$cell pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} { lappend pins $pin }
    }
    $iterator finish
    set ends {}
    if {[llength $pins] > 0} {
        catch {set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]}
    }
    if {[llength $ends] == 0} {
        puts $out "[$inst getName] $master - - -"
        continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $out [format "%s %s %s %s %.1f" [$inst getName] $master $start $finish [get_property $end slack]]
}
close $out
