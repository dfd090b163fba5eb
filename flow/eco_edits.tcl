# PATCH EDITS
# The commands that the patch script's edits call: new cells with their connections, new flops, register inputs taken
# over by new logic, and cells left without a load. The functional ECO lays them into the routed database; the
# netlist patch applies the same edits to release 1.1's synthesized netlist, and there sets ::eco_flop_master, since
# that netlist has no scan flops yet.
set ::eco_added {}
set ::eco_flops {}
set ::eco_touched {}
set ::eco_removed 0

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    dict set ::eco_touched $name 1
    return $net
}

proc eco_connect {inst pins} {
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        $iterm connect [eco_net $name]
    }
}

proc eco_inst {name master pins x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    eco_connect $inst $pins
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
    return $inst
}

proc eco_flop {name master pins x y} {
    if {[info exists ::eco_flop_master]} {
        set master $::eco_flop_master
    }
    lappend ::eco_flops [eco_inst $name $master $pins $x $y]
}

proc eco_reconnect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set iterm [$inst findITerm $pin]
    dict set ::eco_touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [eco_net $net]
}

proc eco_remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    incr ::eco_removed
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            dict set ::eco_touched [$net getName] 1
        }
    }
}
