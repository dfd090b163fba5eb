# SESSION
# One corner and one step a session. With several corners loaded, every view gets the slow corner's clock-to-output.
source flow/libraries.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(HANDOFF_DIR)
set work $out/work
set step $::env(HANDOFF_STEP)
set ::clock_tree_built 1

# The extraction rules hold one model (DensityModel 0), so one SPEF named for it serves every corner.
set spef $out/l2_slice_rc0.spef

# The parasitics step is the only one without a corner.
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
if {$corner ne ""} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set ::env(SIGNOFF_ROLE) $corner
} elseif {$step ne "parasitics"} {
    error "hand-off step $step needs a corner"
}

# HANDOFF_SDC names a bad SDC in place of a step's own, HANDOFF_FLAT bad flat figures, and HANDOFF_LATENCY a bad
# clock latency report, for the tests.
set test_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : ""}]
set test_flat [expr {[info exists ::env(HANDOFF_FLAT)] ? $::env(HANDOFF_FLAT) : ""}]
set test_latency [expr {[info exists ::env(HANDOFF_LATENCY)] ? $::env(HANDOFF_LATENCY) : ""}]

# Ports whose model arcs are listed beside the flat timing, and whose port slacks are held against a path search.
# Every port is compared.
set sample_inputs {cl_req_valid mu_fill_valid log_wready ring_in_valid}
set sample_outputs {cl_req_ready mu_miss_valid log_awvalid ring_out_valid}

# CORNER ROLE DERATES
# The cell derates of each role in constraints/func.sdc (late, early, late on clock cells), which the model's
# clock-to-output arcs take. The macros' own derates are left out because no output is reached from a macro. An output
# that is would show up as kinder than flat in the model step.
set role_derates [dict create \
    slow [list [expr {1.05 * 1.06}] 0.95 [expr {1.05 * 1.06}]] \
    typical {1.05 0.95 1.05} \
    fast [list 1.05 0.95 [expr {1.05 * 1.04}]]]

# A model slack may exceed the flat one by this much, in ps, and so may a model latency stand inside the flat range.
# It covers the model's interpolation between its load points and its values to 0.01 ps, a few tenths of a ps at most.
set model_bound 1.0

# Worst slack of the paths from inputs or to outputs. No timed path is an error.
proc worst_slack {ports direction side} {
    set option [dict get {input -from output -to} $direction]
    set slacks [lmap end [find_timing_paths $option $ports -path_delay $side] { get_property $end slack }]
    if {![llength $slacks]} {
        error "no timed $side path [dict get {input from output to} $direction] [llength $ports] ports"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Setup and hold slack at a port as the timer keeps it, or "untimed". At the sample ports each must equal the worst
# path's from a path search, which shows that the port slack is the figure compared.
proc port_slacks {port direction} {
    set figures {}
    foreach side {max min} {
        set slack [get_property [get_ports $port] slack_$side]
        if {$slack eq "INF"} {
            lappend figures untimed
            continue
        }
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$port: unread $side slack '$slack'"
        }
        if {$port in [concat $::sample_inputs $::sample_outputs]} {
            set searched [worst_slack [get_ports $port] $direction $side]
            if {abs($searched - $slack) > 0.01} {
                error "$port: $side slack $slack ps at the port against $searched ps from a path search"
            }
        }
        lappend figures [format %.3f $slack]
    }
    return $figures
}

# Min and max latency of every clock's rising and falling edge at the registers, from the timer's latency report.
# A line of the report that is not read stops the step. The timer's own notes among the lines are passed over.
proc clock_latencies {args} {
    if {$::test_latency ne ""} {
        set file [open $::test_latency]
        set text [read $file]
        close $file
    } else {
        with_output_to_variable text { report_clock_latency {*}$args }
    }
    set found [dict create]
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> \1$} $line -> edge]} {
            continue
        } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> low high]} {
            if {$clock eq "" || $edge eq ""} {
                error "latency line '$line' outside a clock and edge"
            }
            dict set found $clock $edge [list $low $high]
        } elseif {!($line eq "" || [regexp {^-+$|^min +max$|^\[INFO [A-Z]+-[0-9]+\] } $line]
                    || [regexp {^-?[0-9.]+ +-?[0-9.]+ source latency$} $line]
                    || [regexp {^-?[0-9.]+ +network latency \S+$} $line]
                    || [regexp {^-?[0-9.]+ skew$} $line])} {
            error "unread line of the clock latency report: '$line'"
        }
    }
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        foreach edge {rise fall} {
            if {![dict exists $found $clock $edge]} {
                error "the clock latency report gives no $edge latency of $clock"
            }
        }
    }
    return $found
}

# Reads the lines "delay PORT DIRECTION CLOCK SIDE PS" and "slack DIRECTION SIDE PS" of a ports file.
proc read_port_file {path} {
    set file [open $path]
    set found {}
    foreach line [split [string trim [read $file]] \n] {
        switch [lindex $line 0] {
            delay { dict set found delay [lindex $line 1] [lindex $line 4] [lrange $line 2 end] }
            slack { dict set found slack [lindex $line 1] [lindex $line 2] [lindex $line 3] }
            default { error "$path: unread line '$line'" }
        }
    }
    close $file
    return $found
}

switch $step {
    parasitics {
        # EXTRACTION
        # A given folder of SPEFs stands in for our own extraction, which refuses a layout with router shorts. Its
        # three corners must be the same file, since one SPEF is delivered for all of them.
        set given $::env(HANDOFF_SPEF_DIR)
        if {$given ne ""} {
            foreach other {TT FF} {
                if {[catch {exec cmp -s $given/SS.spef $given/$other.spef}]} {
                    error "$given/$other.spef is not the same file as $given/SS.spef, so one SPEF can't stand for both"
                }
            }
            file copy $given/SS.spef $spef
        } else {
            read_db $::env(FINAL_ODB)
            source flow/extraction.tcl
            extract_routed
            write_spef $spef
        }
    }

    ports {
        # LAYOUT
        read_corner_libraries $tag
        read_db $::env(FINAL_ODB)
        read_spef $spef
        set mode $::env(HANDOFF_MODE)
        read_sdc [expr {$test_sdc ne "" ? $test_sdc : "constraints/$mode.sdc"}]
        set_propagated_clock [all_clocks]

        # PORT DELAYS
        # The SDC counts each port delay from a reference register near the mean clock arrival. As plain numbers
        # against the ideal edge, a late input delay takes that register's late arrival and an early one its early
        # arrival, and an output delay the opposite, as the timer does with the reference.
        write_sdc $work/ports/${mode}_$corner.written.sdc
        set file [open $work/ports/${mode}_$corner.written.sdc]
        set written [string map [list "\\\n" ""] [read $file]]
        close $file
        set lines {}
        foreach line [split $written \n] {
            if {![regexp {^set_(input|output)_delay } $line]} continue
            set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (?:-add_delay )?(?:-reference_pin \[get_pins \{([^\}]+)\}\] )?\[get_ports \{([^\}]+)\}\]$}
            if {![regexp $pattern $line -> direction delay clock side reference port]} {
                error "unread port delay: $line"
            }
            set early 0.0
            set late 0.0
            if {$reference ne ""} {
                set early [get_property [get_pins $reference] arrival_min_rise]
                set late [get_property [get_pins $reference] arrival_max_rise]
            }
            set shift [dict get [list input,max $late input,min $early output,max [expr {-$early}] \
                output,min [expr {-$late}]] $direction,$side]
            set plain [expr {$delay + $shift}]

            # An input's own arrival must be the same number.
            if {$direction eq "input"} {
                set arrival [get_property [get_ports $port] arrival_${side}_rise]
                if {abs($arrival - $plain) > 0.01} {
                    error "$port: arrival $arrival ps against $plain ps from its delay and reference"
                }
            }
            lappend lines [format "delay %s %s %s %s %.3f" $port $direction $clock $side $plain]
        }
        if {![llength $lines]} {
            error "constraints/$mode.sdc gave no port delay"
        }
        foreach {direction side} {input max input min output max output min} {
            set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
            lappend lines [format "slack %s %s %.3f" $direction $side [worst_slack $ports $direction $side]]
        }
        set file [open $work/ports/${mode}_$corner.txt w]
        puts $file [join $lines \n]
        close $file
    }

    views {
        # LAYOUT
        read_corner_libraries $tag
        read_db $::env(FINAL_ODB)
        read_spef $spef
        read_sdc $work/view.sdc
        set_propagated_clock [all_clocks]

        # FLAT FIGURES
        # Setup and hold slack of every port, and the clock latency at the registers. The constant outputs, and the
        # inputs that the mode holds constant, have no timed path.
        set file [open $work/flat_$corner.txt w]
        foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
            foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
                puts $file "$port $direction [port_slacks $port $direction]"
            }
        }
        dict for {clock edges} [clock_latencies] {
            dict for {edge range} $edges {
                puts $file [format "%s latency %s %.3f %.3f" $clock $edge {*}$range]
            }
        }
        close $file

        # TIMING MODEL
        # The timer writes the clock-to-output arcs without derates. The script puts the role's derates on them and
        # fills the library comment, which says what the macros' arcs rest on, since the model itself can't show it.
        set lib $out/l2_slice_$tag.lib
        set written $work/l2_slice_$tag.written.lib
        write_timing_model -library_name l2_slice_$tag $written
        set note "l2_slice at $tag, role $corner, from [file tail $spef]. Arcs through the 19 fakeram macros rest on\
            their typical-only views (0.7 V, 25 C, derated 10%) at every corner and are estimates."
        lassign [dict get $role_derates $corner] late early clock_late

        # CELL LEAKAGE
        # The layout's leakage at this corner, standard cells and macros, each cell's state-dependent leakage weighted
        # by the timer's default activity. The macros' part rests on their typical-only views.
        sta::redirect_string_begin
        report_power -digits 6
        set report [sta::redirect_string_end]
        if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $report -> leakage]
            || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $report -> macro_leakage]} {
            error "cannot read the leakage of report_power: [string range $report 0 300]"
        }
        set note [format "%s Cell leakage %.3f mW, %.3f mW of it in the macros (estimate)." $note [expr {1e3 * $leakage}] \
            [expr {1e3 * $macro_leakage}]]
        puts [exec python3 scripts/derate_model.py --late $late --early $early --clock-late $clock_late \
            --comment $note --leakage-pw [expr {1e12 * $leakage}] $written $lib]

        # ABSTRACT AND NETLIST
        if {$tag eq "SS"} {
            write_abstract_lef -bloat_occupied_layers $out/l2_slice.lef
            write_verilog $out/l2_slice.v
        }
    }

    netlist {
        # NETLIST, PARASITICS AND CONSTRAINTS
        # Read back as chip integration reads them, and timed against the committed SDC's own figures.
        read_corner_libraries $tag
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $::corner_library_macros {
            read_lef $platform/lef/$macro.lef
        }
        read_verilog $out/l2_slice.v
        link_design l2_slice
        read_spef $spef
        set mode $::env(HANDOFF_MODE)
        read_sdc [expr {$test_sdc ne "" ? $test_sdc : "$out/l2_slice_$mode.sdc"}]

        # PORT SLACK
        # The plain delays give up the clock reconvergence credit between the reference register and the rest, so
        # they may only be more pessimistic than the committed SDC.
        set committed [dict get [read_port_file $work/ports/${mode}_$corner.txt] slack]
        set file [open $work/sdc_${mode}_$corner.txt w]
        foreach {direction side} {input max input min output max output min} {
            set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
            set plain [worst_slack $ports $direction $side]
            set before [dict get $committed $direction $side]
            puts $file [format "%s %s %s %s: %.1f ps with the plain delays, %.1f ps with the committed SDC" $mode $tag \
                $direction $side $plain $before]
            if {$plain > $before + 0.01} {
                error "$mode $tag $direction $side: the plain delays give $plain ps, more than the committed $before ps"
            }
        }
        close $file
    }

    model {
        # ABSTRACT AND MODEL
        # The slice's model stands in a top of its own, with every port wired out and the same port delays and loads
        # as the flat session, so that their slacks compare.
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $out/l2_slice.lef
        read_liberty $out/l2_slice_$tag.lib
        set file [open [expr {$test_flat ne "" ? $test_flat : "$work/flat_$corner.txt"}]]
        set flat [split [string trim [read $file]] \n]
        close $file
        set figures [dict create]
        set latencies [dict create]
        foreach line $flat {
            if {[regexp {^(\S+) (input|output) (-?[0-9.]+|untimed) (-?[0-9.]+|untimed)$} $line -> port direction setup hold]} {
                dict set figures $port [list $direction $setup $hold]
            } elseif {[regexp {^(\S+) latency (rise|fall) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock edge low high]} {
                dict set latencies $clock $edge [list $low $high]
            } else {
                error "unread flat figure '$line'"
            }
        }

        # Buses are declared whole, from bit 0 up, as the model's bus types run.
        set widths [dict create clk {} ring_clk {}]
        dict for {port entry} $figures {
            if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
                dict lappend widths $bus $bit
            } else {
                dict set widths $port {}
            }
        }
        set file [open $work/model_top_$corner.v w]
        puts $file "module model_top ([join [dict keys $widths] {, }]);"
        dict for {name bits} $widths {
            set declared ""
            if {[llength $bits]} {
                set high [tcl::mathfunc::max {*}$bits]
                if {[llength [lsort -unique $bits]] != $high + 1} {
                    error "bus $name is not whole in the flat figures"
                }
                set declared "\[$high:0\] "
            }
            set bit [expr {[llength $bits] ? "$name\[0\]" : $name}]
            set direction [expr {$name in {clk ring_clk} ? "input" : [lindex [dict get $figures $bit] 0]}]
            puts $file "  $direction $declared$name;"
        }
        puts $file "  l2_slice u_slice ([join [lmap name [dict keys $widths] { format .%s(%s) $name $name }] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $work/model_top_$corner.v
        link_design model_top

        # CONSTRAINTS
        create_clock -name clk -period 1250 [get_ports clk]
        create_clock -name ring_clk -period 10000 [get_ports ring_clk]
        set_clock_uncertainty -setup 40 [all_clocks]
        set_clock_uncertainty -hold 8 [all_clocks]
        set_load 5 [all_outputs]

        # Propagate the clocks: with an ideal clock the timer takes the model's clock tree latency off the clock pin,
        # and every port slack moves by the slice's latency.
        set_propagated_clock [all_clocks]
        set delays [dict get [read_port_file $work/ports/func_$corner.txt] delay]
        foreach port [dict keys $figures] {
            if {![dict exists $delays $port]} continue
            dict for {side delay} [dict get $delays $port] {
                lassign $delay direction clock - value
                set_${direction}_delay -clock $clock -$side $value [get_ports $port]
            }
        }

        # MODEL AGAINST FLAT
        # The model as written, whose clock-to-output arcs carry the role's derates, must time no port more kindly
        # than the flat layout beyond the bound. A check that only one side times is a miss too.
        set file [open $work/model_$corner.txt w]
        puts $file [format "%-6s %-15s %-6s  %25s  %25s" $tag port "" "setup: flat, model, diff" "hold: flat, model, diff"]
        set kinder {}
        set unmatched {}
        set differences [dict create]
        set untimed [dict create input 0 output 0]
        dict for {port entry} $figures {
            lassign $entry direction flat_setup flat_hold
            lassign [port_slacks $port $direction] model_setup model_hold
            foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
                if {$flat_slack eq "untimed" && $model_slack eq "untimed"} {
                    dict incr untimed $direction
                } elseif {$flat_slack eq "untimed"} {
                    lappend unmatched "$port $check is untimed in the flat layout and timed in the model"
                } elseif {$model_slack eq "untimed"} {
                    lappend kinder "$port $check is timed in the flat layout ($flat_slack ps) and untimed in the model"
                } else {
                    set difference [expr {$model_slack - $flat_slack}]
                    dict lappend differences "$direction $check" [list $difference $port]
                    if {$difference > $model_bound} {
                        lappend kinder [format "%s %s: model %.1f ps, flat %.1f ps, kinder by %.1f ps" $port $check \
                            $model_slack $flat_slack $difference]
                    }
                }
            }
            if {$port in [concat $sample_inputs $sample_outputs] && "untimed" ni [list $flat_setup $model_setup \
                    $flat_hold $model_hold]} {
                puts $file [format "%-6s %-15s %-6s  %9.1f %7.1f %7.1f  %9.1f %7.1f %7.1f" $tag $port $direction \
                    $flat_setup $model_setup [expr {$model_setup - $flat_setup}] \
                    $flat_hold $model_hold [expr {$model_hold - $flat_hold}]]
            }
        }

        # Every pin of the model but the clocks must have been compared.
        set missing {}
        foreach pin [get_lib_pins -of_objects [get_lib_cells l2_slice_$tag/l2_slice]] {
            set name [get_name $pin]
            if {$name ni {clk ring_clk} && ![dict exists $figures $name]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            lappend unmatched "[llength $missing] pins of the model have no flat figure, [lindex $missing 0] first"
        }

        # CLOCK LATENCY
        # The model's clock pins carry the slice's tree as a min and a max latency. A later min or an earlier max than
        # the flat layout's would let a chip that balances its registers against them hide a hold or a setup miss.
        puts $file [format "%-6s %-15s %-6s  %25s  %25s" $tag clock edge "min: flat, model, diff" "max: flat, model, diff"]
        set model_latencies [clock_latencies -include_internal_latency]
        foreach clock {clk ring_clk} {
            foreach edge {rise fall} {
                if {![dict exists $latencies $clock $edge]} {
                    lappend unmatched "the flat figures give no $edge latency of $clock"
                    continue
                }
                lassign [dict get $latencies $clock $edge] flat_min flat_max
                lassign [dict get $model_latencies $clock $edge] model_min model_max
                set later [expr {$model_min - $flat_min}]
                set earlier [expr {$flat_max - $model_max}]
                dict lappend differences "latency min" [list $later "$clock $edge"]
                dict lappend differences "latency max" [list $earlier "$clock $edge"]
                if {$later > $model_bound} {
                    lappend kinder [format "%s %s latency min: model %.1f ps, flat %.1f ps, kinder by %.1f ps" $clock \
                        $edge $model_min $flat_min $later]
                }
                if {$earlier > $model_bound} {
                    lappend kinder [format "%s %s latency max: model %.1f ps, flat %.1f ps, kinder by %.1f ps" $clock \
                        $edge $model_max $flat_max $earlier]
                }
                puts $file [format "%-6s %-15s %-6s  %9.1f %7.1f %7.1f  %9.1f %7.1f %7.1f" $tag $clock $edge \
                    $flat_min $model_min $later $flat_max $model_max $earlier]
            }
        }

        # SUMMARY
        # Each range runs from the most pessimistic to the kindest entry, with a positive difference kinder.
        foreach key {"input setup" "input hold" "output setup" "output hold" "latency min" "latency max"} {
            if {![dict exists $differences $key]} {
                lappend unmatched "no $key figure was compared"
                continue
            }
            set sorted [lsort -real -index 0 [dict get $differences $key]]
            set what [expr {$key eq "latency max" ? "flat minus model" : "model minus flat"}]
            puts $file [format "%-6s %-12s %4d compared, %s from %.2f ps (%s) to %.2f ps (%s)" $tag $key \
                [llength $sorted] $what {*}[lindex $sorted 0] {*}[lindex $sorted end]]
        }
        puts $file [format "%-6s untimed in both: %d input and %d output checks" $tag {*}[dict values $untimed]]
        set misses [concat $kinder $unmatched]
        foreach miss $misses {
            puts $file "$tag miss: $miss"
        }
        close $file
        foreach miss [lrange $misses 0 19] {
            puts "$tag miss: $miss"
        }
        if {[llength $kinder]} {
            error "$tag model kinder than flat by more than $model_bound ps: [lindex $kinder 0]\
                ([llength $misses] misses in $work/model_$corner.txt)"
        } elseif {[llength $misses]} {
            error "$tag model not compared with flat in full: [lindex $misses 0]\
                ([llength $misses] misses in $work/model_$corner.txt)"
        }
    }

    default {
        error "hand-off step $step is none of parasitics, ports, views, netlist and model"
    }
}
