source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# layer rc
# sign-off's extraction of route 1 gave Metal5 2.2 times the platform's
# capacitance (0.235 fF/um, crossbar buses beside the grid) and every via
# cut 20 ohm, where the flow used 2. With these values the global-route
# estimate of route 1 came within 18 ps of sign-off's worst setup slack,
# against 1.47 ns before (runs/correlation.rst). Metal2 to Metal4 were
# within 10% a net and stay.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.35E-04
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-02
}
set_wire_rc -signal -resistance 1.6E-03 -capacitance 2.41E-04
