foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]
    }
}
foreach master $memory_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
