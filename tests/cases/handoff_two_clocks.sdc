# A second clock on a port that has a reference register, so that its arrival no longer matches either delay
source constraints/func.sdc
set_input_delay -clock ring_clk -max 3000 -add_delay [get_ports cl_req_valid]
