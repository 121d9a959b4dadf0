# LAYER RC
# Resistance in ohm/um is the platform's. Capacitance in pF/um on Metal2 to Metal5 is the fit
# against OpenRCX on the routed design of R10, where the platform's value for Metal5 was half
# the extracted one and the clock tree, routed on Metal4 and Metal5, came out 0.7 ns slower at
# some registers than its estimate. Metal1 carries almost no routing, so its capacitance is a
# token positive value.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1.0e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.319e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.758e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.479e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 1.681e-04

# VIAS
set_layer_rc -via Via1 -resistance 2.0e-03
set_layer_rc -via Via2 -resistance 2.0e-03
set_layer_rc -via Via3 -resistance 2.0e-03
set_layer_rc -via Via4 -resistance 2.0e-03

# ESTIMATES BEFORE GLOBAL ROUTE
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
