# STATIC DROP ESTIMATE
# Typical corner, the SDC's clock and the tool's default activity, with each macro at the power that the locked limits
# give it. The supplies are fed over their M9 pins.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
read_corner_libraries TT
read_db $::env(PLACED_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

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
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(REPORT_DIR)/ir_$net.csv
}
