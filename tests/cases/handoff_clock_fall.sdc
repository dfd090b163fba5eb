# An input delay against the falling clock edge, a form that the port-delay step does not read
source constraints/func.sdc
set_input_delay -clock clk -clock_fall -max 100 -add_delay [get_ports cl_req_valid]
