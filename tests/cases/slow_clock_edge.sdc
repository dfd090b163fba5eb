# A clock edge of 200 ps at the port, far over the 60 ps allowed at every tree pin
set_input_transition 200 [get_ports {clk ring_clk}]
