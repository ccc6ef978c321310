# every DFFHQN becomes the SDFH of the same size and Vt, with SE on scan_en;
# SI stays open until the chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        if {[string match DFF* [$master getName]]} { dict incr kept [$master getName] }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "no scan flop for [$master getName]"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 922 "scan swap: $swapped flops, left as they are: [expr {[dict size $kept] ? $kept : "none"}]"
