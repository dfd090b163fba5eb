# CORNER LIBRARIES
# The same files for every Vt and corner as the platform's corner lists, and the macros' typical views at every
# corner. The sign-off reads this set too, with the clock gates' arcs treated as below.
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

# CLOCK GATES
# The timer drops the rising edge through an ICG whose ENA or SE is held at 1. The falling arc's condition
# "(ENA) + (!ENA * SE)" is then true, and it disables the unconditioned rising arc beside it as its default. That
# leaves the registers behind u_cg_free untimed in func mode, and those behind every gate in shift mode. The SEQ files
# are therefore read from a run-time copy with that condition blanked, which is how the sign-off reads them.
if {![info exists ::corner_library_copies]} {
    set ::corner_library_copies build/liberty
}

proc clock_gate_copy {file} {
    set copy [file join $::corner_library_copies [file tail $file]]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} {
        return $copy
    }

    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set gate 0
    set pin ""
    set arc ""
    set blanked 0
    set index 0
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(} $line]} {
            set gate 0
            set pin ""
        } elseif {[regexp {clock_gating_integrated_cell} $line]} {
            set gate 1
        } elseif {[regexp {^\s*pin\s*\((\w+)\)} $line -> pin]} {
            set arc ""
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set arc timing
        } elseif {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
            set arc ""
        } elseif {$gate && $pin eq "GCLK" && $arc eq "timing"
                  && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line -> indent]} {
            lset lines $index $indent
            incr blanked
        }
        incr index
    }
    if {!$blanked} {
        error "no clock-gate arc condition found in $file"
    }

    file mkdir $::corner_library_copies
    set partial $copy.[pid]
    set output [open $partial w]
    puts -nonewline $output [join $lines \n]
    close $output
    file rename -force $partial $copy
    return $copy
}

# Reads one corner's libraries, into the named corner of a multi-corner session when one is given.
proc read_corner_libraries {tag {corner ""}} {
    foreach file [corner_libraries $tag] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set file [clock_gate_copy $file]
        }
        if {$corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $corner $file
        }
    }
}
