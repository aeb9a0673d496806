# Wire capacitance at the timing corners

# Sign-off extracts the slow corner with the extraction rules' capacitance
# times 1.12 and the fast corner with it times 0.88, while the platform
# gives every corner the nominal values. The layers' capacitance is scaled
# the same way for each corner here, so that repair at global routing sees
# the loads that sign-off will read. Resistance stays nominal, as in
# sign-off's extraction.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr { $capacitance * $scale }]
  }
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $scale }]
}
