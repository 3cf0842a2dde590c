source flow/settings.tcl
read_db $flow_dir/10_cts.odb
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_port] getNet]

# first register off its leaf, onto the clock port's net
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $port_net
        puts "[$inst getName] hung on [$port_net getName]"
        break
    }
}
file mkdir $flow_dir/selftest
write_db $flow_dir/selftest/clock_bad_tree.odb
