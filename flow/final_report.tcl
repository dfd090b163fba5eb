# M8 AND M9 RESISTANCE
# The extraction rules' values, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
