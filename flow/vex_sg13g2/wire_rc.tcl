source $::env(PLATFORM_DIR)/setRC.tcl

# Capacitance in pF/um fitted to the extraction of the first routed layout. The platform
# sets Metal5 at 0.6 of it, which made the worst path 0.67 ns faster at global routing
# than after extraction. Resistance is the platform's.
set layers {
  Metal2 2.53519E-03 1.6417E-04
  Metal3 1.54329E-03 1.9707E-04
  Metal4 6.31424E-04 1.6587E-04
  Metal5 6.84051E-04 1.4316E-04
}

# each corner at the capacitance scale that sign-off times it with
foreach {corner scale} $::env(CORNER_CAPACITANCE_SCALE) {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
