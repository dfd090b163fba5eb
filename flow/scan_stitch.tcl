# CHAINS
# Chains 0 to 17 take the clk flops and chain 18 the ring_clk flops. SDFH has only QN, so a chain inverts at every
# stage.
set block [ord::get_db_block]
set clock_chains 18
set max_length 700

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates, buffers and inverters to its port. Hooks run inside a procedure,
# so the tables that the procedures share (roots, domain) are global.
proc clock_root {net} {
    global roots
    set name [$net getName]
    if {[info exists roots($name)]} {
        return $roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            } else {
                utl::error FLW 920 "clock net $name is driven by [$inst getName] ($master)"
            }
        }
    }
    set roots($name) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set ::domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}

# SYNCHRONIZER FIRST STAGES
# A flop that reads, within three gates, a flop of the other clock is the first stage of a synchronizer. No chain may
# end on one, since the chain output would then carry a metastable value to the port.
proc reads_other_domain {flop} {
    global domain
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[info exists domain($driver)]} {
                    if {$domain($driver) ne $domain($flop)} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# ORDER BY LOCATION
# Each chain takes a vertical strip of the die, runs north up the western half of its strip and back south down the
# eastern half, so that both ends lie near the scan ports on the south edge.
proc order_strip {insts} {
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $by_x $half end]]
    return [concat $up $down]
}

set clock_flops {}
set ring_flops {}
foreach flop $flops {
    switch -- $::domain($flop) {
        clk      { lappend clock_flops $flop }
        ring_clk { lappend ring_flops $flop }
        default  { utl::error FLW 921 "[$flop getName] is clocked from $::domain($flop)" }
    }
}

set clock_flops [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $clock_flops]
set count [llength $clock_flops]
set chains {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set first [expr {$chain * $count / $clock_chains}]
    set last [expr {($chain + 1) * $count / $clock_chains - 1}]
    lappend chains [order_strip [lrange $clock_flops $first $last]]
}
lappend chains [order_strip $ring_flops]

# STITCH
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 922 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set length [llength $chain]
    if {$length == 0} {
        utl::error FLW 923 "scan chain $index has no flops"
    }
    if {$length > $max_length} {
        utl::warn FLW 926 "scan chain $index has $length flops, over the $max_length allowed"
    }

    # The last flop may not be a synchronizer's first stage: swap it with the first one that is not.
    for {set position [expr {$length - 1}]} {$position >= 0} {incr position -1} {
        if {![reads_other_domain [lindex $chain $position]]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 924 "scan chain $index holds only synchronizer first stages"
    }
    set tail [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $tail

    set net [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    # The port took a constant until now: hand it the last flop's output and remove the buffers and ties behind it.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    # A constant that other ports share stays, under a name that no longer claims this port.
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] > 0} {
        $old_net rename "scan_out_tie_$index"
    }
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength [$old_net getITerms]] == [llength $drivers]} {
            odb::dbNet_destroy $old_net
            foreach driver $drivers {
                set inputs {}
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend inputs [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $driver
                foreach input $inputs {
                    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                        set tie [[lindex [$input getITerms] 0] getInst]
                        odb::dbNet_destroy $input
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
    }

    puts $report "chain $index $::domain([lindex $chain 0]) $length [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
close $report
utl::info FLW 925 "scan stitch: [llength $clock_flops] flops on clk in $clock_chains chains, [llength $ring_flops] on ring_clk"
