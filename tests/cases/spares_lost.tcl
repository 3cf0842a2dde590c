source flow/settings.tcl
read_db $flow_dir/14_fill.odb
set block [ord::get_db_block]
set inst [$block findInst spare_i01_nand2_1]
if {$inst eq "NULL"} {
    error "the final database has no spare_i01_nand2_1"
}
# The database refuses to destroy a held instance or to cut a held net, so the holds go first.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst
puts "spare_i01_nand2_1 removed"
file mkdir $flow_dir/selftest
write_db $flow_dir/selftest/spares_lost.odb
