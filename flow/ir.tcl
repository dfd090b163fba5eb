# STATIC DROP ESTIMATE
# Typical corner, the SDC's clock and the tool's default activity, with each macro at the power that the locked limits
# give it. Each supply is fed only at the bump points of the sign-off configuration, through the kit's sheet and cut
# resistances.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
read_corner_libraries TT
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl

estimate_parasitics -placement

# Ohms a square for the metals and a cut for the vias.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38
        V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}

set macro_mw {}
set section ""
set limits [open $::env(LIMITS_TOML)]
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*\[(.*)\]} $line -> section]} {
        continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name value]} {
        dict set macro_mw $name $value
    }
}
close $limits
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 930 "no power for macro $master in $::env(LIMITS_TOML)"
    }
}

report_power > $::env(REPORT_DIR)/power.txt
# BUMP POINTS
# The solver feeds a net over all of its pins, so the M9 pins become plain straps and the bump points the only pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set config [open $::env(SIGNOFF_CONFIG)]
set sources {}
set net ""
foreach line [split [read $config] \n] {
    if {[regexp {^sources\.(\w+)} $line -> net]} {
        continue
    }
    if {$net ne "" && [regexp {^\s*\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} {
        dict lappend sources $net [list $x $y]
    } elseif {[regexp {^\]} $line]} {
        set net ""
    }
}
close $config
foreach net_name {VDD VSS} {
    if {![dict exists $sources $net_name]} {
        utl::error FLW 931 "no bump points of $net_name in $::env(SIGNOFF_CONFIG)"
    }
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach point [dict get $sources $net_name] {
        lassign $point x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
    }
    $pin setPlacementStatus FIRM
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(REPORT_DIR)/ir_$net.csv
}
