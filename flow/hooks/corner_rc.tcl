# Wire capacitance at the timing corners

# Set the layers' capacitance from the extraction
# The platform gives Metal5 0.086 fF/um, while the extraction of the
# routed design reads 0.208 fF/um there (a fit over 21,376 routed nets of
# the layout of runs/route_3.rst, per layer). Global routing then estimated
# the long nets that run on Metal5 at less than half their load, and repair
# there left 665 setup misses that it never saw. The fitted values of
# Metal2 to Metal4 lie within 7% of the platform's and are used as well.
#
# Sign-off extracts the slow corner with the extraction rules' capacitance
# times 1.12 and the fast corner with it times 0.88, so each corner is
# scaled the same way. Resistance stays the platform's.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.695E-04
    Metal3 1.54329E-03 1.952E-04
    Metal4 6.31424E-04 1.716E-04
    Metal5 6.84051E-04 2.076E-04
  } {
    set_layer_rc -layer $layer -corner $corner -resistance $resistance -capacitance [expr { $capacitance * $scale }]
  }
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $scale }]
}
