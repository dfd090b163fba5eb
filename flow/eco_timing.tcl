# MODES AND CORNERS
# The sign-off's modes, and the role that each corner gives the derates in the constraints
namespace eval eco_timing {
    variable modes {func constraints/func.sdc shift constraints/shift.sdc}
    variable roles {SS slow TT typical FF fast}
    variable flow [file dirname [file normalize [info script]]]
}

# OWN PARASITICS
# The routed database in memory, extracted as flow/extraction.tcl does. The platform's rules hold one model, so the
# one SPEF serves every corner.
proc eco_timing::own_parasitics {spef {corners {SS FF}}} {
    variable flow
    source $flow/extraction.tcl
    extract_routed
    write_spef $spef
    set files {}
    foreach corner $corners {
        dict set files $corner $spef
    }
    return $files
}

# LIBRARIES
# The files that read_corner_libraries read for a corner, with the clock-gate copies in place of the SEQ files
proc eco_timing::libraries {corner} {
    set files {}
    foreach file [corner_libraries $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set file [clock_gate_copy $file]
        }
        lappend files $file
    }
    return $files
}

# SESSION
# One scene for each mode and corner (func_SS, func_FF and so on), each timed by its own copy of the mode's
# constraints, read in the corner's role. The parasitics are read before the constraints, because at_mean_arrival
# picks the reference register of the port budgets from the clock latencies that it finds then. They are read again
# after them, because a set_load does not reach a net whose reduced model that query has already built.
# at_mean_arrival picks that register over every scene that the session holds at the time. The slow corner is
# therefore read first and chooses alone, as in the sign-off's session of one corner. A later corner chooses over the
# scenes before it as well, which on run 30 moved the worst setup at FF by 0.6 ps and the worst hold not at all.
proc eco_timing::session {parasitics {modes ""}} {
    variable roles
    if {$modes eq ""} {
        set modes $::eco_timing::modes
    }
    foreach {corner spef} $parasitics {
        if {![dict exists $roles $corner]} {
            error "corner $corner has no role, name one of [dict keys $roles]"
        }
        if {![file readable $spef]} {
            error "parasitics $spef of corner $corner are missing"
        }
    }
    set corners {}
    foreach corner [dict keys $roles] {
        if {[dict exists $parasitics $corner]} {
            lappend corners $corner
        }
    }
    foreach corner $corners {
        read_spef -name $corner [dict get $parasitics $corner]
    }

    set saved {}
    foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
        if {[info exists ::env($name)]} {
            dict set saved $name $::env($name)
        }
    }
    set ::clock_tree_built 1
    set scenes {}
    foreach {mode sdc} $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set_mode $scene
            define_scene $scene -mode $scene -liberty [libraries $corner] -spef $corner
            set values [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]]
            foreach {name value} $values {
                set ::$name $value
                set ::env($name) $value
            }
            read_sdc -mode $scene $sdc
            set_operating_conditions -analysis_type on_chip_variation
            set_propagated_clock [all_clocks]
            lappend scenes $scene
        }
    }
    foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
        unset -nocomplain ::$name ::env($name)
        if {[dict exists $saved $name]} {
            set ::env($name) [dict get $saved $name]
        }
    }

    foreach corner $corners {
        read_spef -name $corner [dict get $parasitics $corner]
    }

    # A corner of define_corners stays in the session beside these scenes, with no parasitics and the role of none,
    # and the repairs would take its misses too.
    set others {}
    foreach scene [get_scenes] {
        if {[$scene name] ni $scenes} {
            lappend others [$scene name]
        }
    }
    if {[llength $others]} {
        error "the session also holds the scenes $others: read the libraries without define_corners"
    }
    return $scenes
}

# SLACKS
# Worst slack of one scene in ps, setup (max) or hold (min)
proc eco_timing::worst {side scene} {
    expr {1e12 * [sta::worst_slack_scene [get_scenes $scene] $side]}
}

proc eco_timing::report {path} {
    set file [open $path w]
    foreach scene [lmap one [get_scenes] { $one name }] {
        puts $file [format "%s setup %.2f ps hold %.2f ps" $scene [worst max $scene] [worst min $scene]]
    }
    close $file
}
