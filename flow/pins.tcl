# PIN EDGES
set west {}
set east {}
set south {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    switch -glob -- $name {
        cl_*    { lappend west $name }
        mu_*    -
        log_*   { lappend east $name }
        default { lappend south $name }
    }
}

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
