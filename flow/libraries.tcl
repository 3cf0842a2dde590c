proc liberty_files {tag} {
    global vt_list platform_dir memory_masters
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # the fast RVT corner has two SIMPLE releases, and the oldest matches the others
            lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    # the memories have a typical view alone, which serves every corner
    foreach master $memory_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

# corners
# Stages up to placement read the slow corner alone. A stage that sets timing_corners before
# loading reads each corner that it names.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach file [liberty_files [dict get $corner_tags $corner]] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [liberty_files $lib_corner] {
        read_liberty $file
    }
}
