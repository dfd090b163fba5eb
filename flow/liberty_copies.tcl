# CLOCK-GATE COPIES
# The layout flow reads the SEQ corner files through the same copies as the project's timing checks.
source [file join [file dirname [info script]] libraries.tcl]
foreach tag {SS TT FF} {
    foreach file [corner_libraries $tag] {
        if {[string match *_SEQ_* [file tail $file]]} {
            puts [clock_gate_copy $file]
        }
    }
}
