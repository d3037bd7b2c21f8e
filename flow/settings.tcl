# cells kept out of sizing and buffering
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# signals and clocks route on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# wire RC before extraction, fitted to the extracted wires of a routed run
# (the specification derives them). The layer values serve global route. The
# placement estimate has no layers, so it takes one value per micron of
# Steiner length: signal capacitance over all signal nets, signal resistance
# over nets longer than 400 um, where wire resistance counts; the clock values
# likewise over clock nets longer than 400 um of half-perimeter. Corners scale
# capacitance alone, as sign-off's extraction does.
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.42e-03 1.38e-04
  Metal3 1.25e-03 1.57e-04
  Metal4 0.65e-03 1.45e-04
  Metal5 0.63e-03 2.00e-04
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-3
  }
  set_wire_rc -corner $corner -signal -resistance 1.0e-3 -capacitance [expr {1.72e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 0.9e-3 -capacitance [expr {1.60e-4 * $scale}]
}
