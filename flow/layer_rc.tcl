# LAYER RC
# Starting values from the platform's correlation on other designs, in ohm/um and pF/um. Metal1
# carries almost no routing, so its capacitance is a token positive value.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1.0e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05

# VIAS
set_layer_rc -via Via1 -resistance 2.0e-03
set_layer_rc -via Via2 -resistance 2.0e-03
set_layer_rc -via Via3 -resistance 2.0e-03
set_layer_rc -via Via4 -resistance 2.0e-03

# ESTIMATES BEFORE GLOBAL ROUTE
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
