# LAYER RC
# Resistance in ohm/um is the platform's. Capacitance in pF/um on Metal2 to Metal5 is the fit
# against OpenRCX on the routed design of R10, where the platform's value for Metal5 was half
# the extracted one and the clock tree, routed on Metal4 and Metal5, came out 0.7 ns slower at
# some registers than its estimate. Metal1 carries almost no routing, so its capacitance is a
# token positive value.
set layer_rc {
    Metal1 8.54576e-03 1.0e-10
    Metal2 2.53519e-03 1.319e-04
    Metal3 1.54329e-03 1.758e-04
    Metal4 6.31424e-04 1.479e-04
    Metal5 6.84051e-04 1.681e-04
}

# CORNER SCALING
# The kit's nominal OpenRCX rules are the flow's only set. Sign-off extracts the slow corner
# with maximum and the fast one with minimum rules, about 12% above and below nominal in
# capacitance, and extraction here scales the nominal result the same way. The estimates follow,
# so that every stage repairs the slow corner against the loads that sign-off will see. The
# factors are set in common.tcl.
foreach {corner scale} $::capacitance_scale {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * ($layer eq "Metal1" ? 1.0 : $scale)}]
    }

    # VIAS
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0e-03
    }

    # ESTIMATES BEFORE GLOBAL ROUTE
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}
