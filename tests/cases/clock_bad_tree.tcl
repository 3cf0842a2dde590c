# Breaks a copy of the clock tree for the clock report's self-test: the first register of the
# core clock is taken off its leaf and hung on the clock port's own net.
source flow/settings.tcl
read_db $flow_dir/10_cts.odb
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_port] getNet]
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
