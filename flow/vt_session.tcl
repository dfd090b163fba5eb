# LIBRARIES AND DATABASE
# Release 1.2's final database, timed as the sign-off times it: both modes at SS and FF, each corner in its own role,
# with the parasitics of the open timer's extraction of its DEF, which are the sign-off's. A change of implant moves no
# cell and no wire, so they serve every round.
set reports $::env(REPORT_DIR)
source flow/libraries.tcl
foreach tag {SS FF} {
    read_corner_libraries $tag
}
read_db $::env(START_ODB)
set block [ord::get_db_block]

source flow/eco_timing.tcl
set scenes [eco_timing::session [dict create SS $::env(VT_SPEF) FF $::env(VT_SPEF)]]

# MARGINS
# A swapped cell keeps its worst setup path 25 ps above zero at SS, and the nets that it drives 5 ps inside the
# 90 ps limit, at SS and FF. The worst setup of each scene may not fall below both the start's and that margin,
# and the worst hold not below both the start's and 5 ps.
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set slew_limit $::env(VT_SLEW_LIMIT)

# CANDIDATES
# Data cells with an implant. Cells on a clock net (the tree's buffers and gates, and every register, whose clock pin
# loads the tree) keep their implant, as do fill, decap and tap cells. So do cells whose outputs the timer holds
# constant in both modes, scan_en's buffer tree among them: it reads no slew there, while the sign-off's electrical
# check does (run 36's first sign-off run found 11 SE pins at 97 ps after their buffers had gone to R).
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return $vt
    }
    return ""
}

proc with_vt {master vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set start_masters {}
set candidates {}
set outputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_masters [$inst getName] $master
    if {[vt_of $master] eq "" || [regexp {^(FILLER|DECAP|TAP)} $master] || [$inst isDoNotTouch] || [on_clock_net $inst]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $pins]} {
        dict set candidates [$inst getName] $inst
        dict set outputs [$inst getName] $pins
    }
}

# TIMING OF ONE CELL
# Worst setup slack in ps over the cell's outputs, and the worst slew in ps on the nets that they drive
proc cell_slack {name} {
    set worst 1e30
    foreach pin [dict get $::outputs $name] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_slew {name} {
    set worst 0.0
    foreach pin [dict get $::outputs $name] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            set slew [get_property $load slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc master_of {name} {
    [[dict get $::candidates $name] getMaster] getName
}

proc swap {name vt} {
    set inst [dict get $::candidates $name]
    replace_cell [get_cells $name] [with_vt [[$inst getMaster] getName] $vt]
}

proc slower {vt} {
    dict get {SL L L R R ""} $vt
}

proc faster {vt} {
    dict get {R L L SL SL ""} $vt
}

proc scene_state {} {
    set state {}
    foreach scene $::scenes {
        dict set state $scene [list [eco_timing::worst max $scene] [eco_timing::worst min $scene]]
    }
    dict set state slew [sta::max_slew_violation_count]
    dict set state capacitance [sta::max_capacitance_violation_count]
    return $state
}

proc state_line {state} {
    set parts {}
    foreach scene $::scenes {
        lassign [dict get $state $scene] setup hold
        lappend parts [format "%s %.1f/%.1f" $scene $setup $hold]
    }
    lappend parts "[dict get $state slew] slew and [dict get $state capacitance] capacitance misses"
    join $parts ", "
}

# CONSTANT OUTPUTS
set constant 0
dict for {name inst} $candidates {
    set slew 0.0
    foreach pin [dict get $outputs $name] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew == 0.0} {
        dict unset candidates $name
        incr constant
    }
}
puts "candidates: [dict size $candidates], and $constant with constant outputs left out"

