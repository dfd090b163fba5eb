# CORNER LIBRARIES
# The same files for every Vt and corner as the platform's corner lists, which the flow and the sign-off read, and the
# macros' typical views at every corner.
set ::corner_library_families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set ::corner_library_macros {fakeram7_256x34 fakeram7_256x256 fakeram_256x64 fakeram7_64x256}

proc corner_libraries {tag} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family $::corner_library_families {
            lappend files $directory/asap7sc7p5t_[format $family $vt $tag]
        }
    }
    foreach macro $::corner_library_macros {
        lappend files $directory/$macro.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "corner library $file is missing"
        }
    }
    return $files
}

# Reads one corner's libraries, into the named corner of a multi-corner session when one is given.
proc read_corner_libraries {tag {corner ""}} {
    foreach file [corner_libraries $tag] {
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}
