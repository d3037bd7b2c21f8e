# cells kept out of sizing and buffering
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# signals and clocks route on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# wire RC before extraction: the platform's per-layer values, with the
# slow corner at maximum and the fast corner at minimum RC, 11% either side.
# Sign-off's extraction scales capacitance alone, by 1.12 and 0.88, so the
# estimate keeps 11% more resistance than sign-off at slow as a margin.
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
foreach {corner scale} {slow 1.11 fast 0.89} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance [expr {2.0e-3 * $scale}]
  }
  set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -corner $corner -clock -layers {Metal3 Metal4 Metal5}
}
