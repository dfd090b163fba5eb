# SCAN SWAP
# Each flop becomes the SDFH twin of its drive and threshold under the same name. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([12])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates it infers low. Every gate must pass the clock in shift, so each
# one takes scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}
utl::info FLW 914 "scan swap: $gates clock gates take scan_en"

set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        dict incr left $master_name
    }
}
if {[dict size $left] > 0} {
    utl::error FLW 912 "flops or latches without a scan twin: $left"
}
utl::info FLW 913 "scan swap: $swapped flops to SDFH"
