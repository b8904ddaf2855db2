# SLOW CORNER WIRES
# From sky130A's rules.openrcx.sky130A.max.calibre, which sign-off extracts with. Resistance is each layer's
# RESOVER entry at minimum width. Capacitance is the OVER/UNDER entry's fringe plus coupling to a neighbour two
# tracks away on each side, the density of a routed block. Against extraction with the same rules on a small
# routed block these values read slightly pessimistic. Units kohm/um and pF/um.
set_layer_rc -layer met1 -resistance 1.665e-03 -capacitance 1.462e-04
set_layer_rc -layer met2 -resistance 1.665e-03 -capacitance 1.205e-04
set_layer_rc -layer met3 -resistance 2.322e-04 -capacitance 1.636e-04
set_layer_rc -layer met4 -resistance 2.322e-04 -capacitance 1.362e-04
set_layer_rc -layer met5 -resistance 2.416e-05 -capacitance 1.717e-04

# Via resistance per cut, as the technology LEF gives it.
set_layer_rc -via mcon -resistance 9.30e-03
set_layer_rc -via via -resistance 4.50e-03
set_layer_rc -via via2 -resistance 3.41e-03
set_layer_rc -via via3 -resistance 3.41e-03
set_layer_rc -via via4 -resistance 0.38e-03

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met3}
