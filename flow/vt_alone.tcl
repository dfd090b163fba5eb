source flow/vt_session.tcl

# ANALYSIS
# Each candidate alone is taken to its slower variant and retimed, and the slack of its worst path is written beside
# its start slack. The specification derives from this list how much leakage the slack allows to be recovered.
set analysis [open $reports/alone.txt w]
dict for {name inst} $candidates {
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    set before [cell_slack $name]
    if {[slower $vt] eq ""} {
        puts $analysis [format "%s %s %.2f - -" $name $master $before]
        continue
    }
    swap $name [slower $vt]
    set after [cell_slack $name]
    set slew [cell_slew $name]
    swap $name $vt
    puts $analysis [format "%s %s %.2f %.2f %.2f" $name $master $before $after $slew]
}
close $analysis
