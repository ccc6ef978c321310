# Test of the proof netlist's gate merge (eq_gate_merge.tcl) on a small
# netlist built here: a clk port, a clock buffer, a gate's three copies at
# the leaves, each clocking two flops, and a second enable. The merge must
# join the good netlist into one gate named as the gate, also where one
# copy's enable comes through a buffer, and stop on each bad one: a copy
# with another enable (FLW-0982), one whose enable comes through an
# inverter (FLW-0982), and a copy fed from a cell other than a buffer
# (FLW-0983). Prints one line a case and exits 1
# on the first case that does not end as it should.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set script [file join [file dirname [info script]] eq_gate_merge.tcl]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no master $name" }
    return $found
}

# the netlist of one case: CASE good, buffered, enable, inverted or feed
proc build {case} {
    set block [$::chip getBlock]
    if {$block ne "NULL"} { odb::dbBlock_destroy $block }
    set block [odb::dbBlock_create $::chip mini]
    set clk [odb::dbNet_create $block clk]
    odb::dbBTerm_create $clk clk
    foreach name {enable other_enable scan_en data} {
        set net [odb::dbNet_create $block $name]
        odb::dbBTerm_create $net $name
    }
    set trunk [odb::dbNet_create $block clk_trunk]
    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_L] clkbuf_0]
    [$buffer findITerm A] connect $clk
    [$buffer findITerm Y] connect $trunk
    set inverted [odb::dbNet_create $block clk_inverted]
    set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_L] clkinv_0]
    [$inverter findITerm A] connect $trunk
    [$inverter findITerm Y] connect $inverted
    for {set index 0} {$index < 3} {incr index} {
        set copy [odb::dbInst_create $block [master ICGx1_ASAP7_75t_L] u_tap0/u_inst_gate.u_icg_leaf$index]
        set enable enable
        if {$case eq "enable" && $index == 2} { set enable other_enable }
        if {$case in {buffered inverted} && $index == 2} {
            set enable enable_copy
            set master [expr {$case eq "buffered" ? "BUFx2_ASAP7_75t_L" : "INVx2_ASAP7_75t_L"}]
            set repeater [odb::dbInst_create $block [master $master] enable_repeater]
            [$repeater findITerm A] connect [$block findNet enable]
            [$repeater findITerm Y] connect [odb::dbNet_create $block enable_copy]
        }
        set feed $trunk
        if {$case eq "feed" && $index == 1} { set feed $inverted }
        [$copy findITerm ENA] connect [$block findNet $enable]
        [$copy findITerm SE] connect [$block findNet scan_en]
        [$copy findITerm CLK] connect $feed
        set gated [odb::dbNet_create $block u_tap0/u_inst_gate.u_icg_leaf${index}_clk]
        [$copy findITerm GCLK] connect $gated
        for {set bit 0} {$bit < 2} {incr bit} {
            set flop [odb::dbInst_create $block [master DFFHQNx1_ASAP7_75t_L] u_tap0/key_${index}_$bit]
            [$flop findITerm CLK] connect $gated
            [$flop findITerm D] connect [$block findNet data]
        }
    }
    return $block
}

set failures 0
foreach {case expect} {good FLW-0985 buffered FLW-0985 enable FLW-0982 inverted FLW-0982 feed FLW-0983} {
    set block [build $case]
    set failed [catch {source $script} message]
    if {$case in {good buffered}} {
        set gate [$block findInst u_tap0/u_inst_gate.u_icg]
        set copies 0
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} { incr copies }
        }
        set loads [expr {$gate eq "NULL" ? 0 : [llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        set ok [expr {!$failed && $gate ne "NULL" && $copies == 1 && $loads == 6}]
        puts [format "eq gate merge test: %s: %s (gates %d, flops on the gate %d)" $case [expr {$ok ? "joined" : "NOT JOINED"}] $copies $loads]
    } else {
        set ok [expr {$failed && [string match "*$expect*" $message]}]
        puts [format "eq gate merge test: %s: %s (%s)" $case [expr {$ok ? "stopped" : "NOT STOPPED"}] $message]
    }
    if {!$ok} { incr failures }
}
puts "eq gate merge test: $failures failures"
if {$failures} { exit 1 }
