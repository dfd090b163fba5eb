# Turns the buffer that drives cl_req_ready into an inverter, so that the netlist differs from the RTL at that port
# from the first cycle after reset. The equivalence check must then fail. The buffer may be the placer's output
# buffer or a repair buffer of any size and threshold voltage; the inverter keeps its threshold voltage.
/^ BUFx[0-9]*f\{0,1\}_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUFx[0-9]*f\{0,1\}\(_ASAP7_75t_[A-Z]*\)\( [^ ]* (\.A([^)]*),\n *\.Y(cl_req_ready));\)$/ INVx2\1\2/
}
