set stage_input 5_grid
source flow/load.tcl

set db [ord::get_db]
set scan_net [[$block findBTerm $scan_enable_port] getNet]

# flops to scan flops
# Each flop is rebuilt under its own name on its scan twin, with the same clock, data and output
# nets. Until the chains are stitched the scan input also takes scan_en, which every mode holds
# constant, so no new timing path appears.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
            break
        }
    }
    if {$twin eq ""} continue

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_net
    [$flop findITerm SI] connect $scan_net
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}

# clock gate test pins
# Gates that synthesis added have their test pin tied low. They take scan_en, so that every
# gate is open while the chains shift.
set opened 0
foreach inst [$block getInsts] {
    set test_pin [$inst findITerm SE]
    if {![string match ICG* [[$inst getMaster] getName]] || $test_pin eq "NULL"} continue
    set net [$test_pin getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_net getName]} {
        $test_pin disconnect
        $test_pin connect $scan_net
        incr opened
    }
}

# tie cells left without a load
# The ties of the ID register's version field stay, the one without a load unconnected, so
# that a change of the metal alone can move a bit to the other tie.
set removed 0
set version_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match *u_version_bit* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                odb::dbNet_destroy $net
            }
        }
        set_dont_touch [get_cells [$inst getName]]
        incr version_ties
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {!$loads} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

global_connect
puts "scan: $swapped flops swapped, $opened clock gates opened by scan_en, $removed tie cells removed, $version_ties version ties kept"

write_db $flow_dir/6_scan.odb
write_def $flow_dir/6_scan.def
