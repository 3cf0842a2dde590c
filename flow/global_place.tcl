set stage_input 6_scan
source flow/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

# version ties in pairs
# The tie that drives nothing is put where its twin is, so that the legalizer keeps the two of
# each version bit side by side.
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_version_bit\.)u_(high|low)$} [$inst getName] - prefix side]} continue
    set twin [$block findInst ${prefix}u_[expr {$side eq "high" ? "low" : "high"}]]
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {[$output getNet] eq "NULL" && $twin ne "NULL"} {
        lassign [$twin getLocation] x y
        $inst setLocation $x $y
    }
}

write_db $flow_dir/7_global_place.odb
write_def $flow_dir/7_global_place.def
write_verilog $flow_dir/7_global_place.v
