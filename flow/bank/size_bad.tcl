# a bad input for the size check: every standard cell turned SLVT
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $twin
        }
    }
}
write_db $::env(RESULTS_DIR)/$::env(BAD_STAGE).odb
