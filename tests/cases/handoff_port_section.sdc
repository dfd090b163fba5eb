# A path exception among the port delays, which the plain SDC would lose with them
# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]

# DERATES
set role slow

# CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports cl_req_valid]
set_max_delay 800 -from [get_ports cl_req_valid]
