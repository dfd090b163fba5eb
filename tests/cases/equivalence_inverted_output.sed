# Turns the output buffer of cl_req_ready into an inverter, so that the netlist differs from the RTL at that port
# from the first cycle after reset. The equivalence check must then fail.
/^ BUFx2_ASAP7_75t_[A-Z]* output[0-9]* (\.A([^)]*),$/{
N
s/^ BUFx2\(_ASAP7_75t_[A-Z]*\)\( output[0-9]* (\.A([^)]*),\n *\.Y(cl_req_ready));\)$/ INVx2\1\2/
}
