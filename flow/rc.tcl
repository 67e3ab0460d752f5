# LAYER RC
# Capacitance per layer is fitted to the nominal extraction of the routed block
# (run R15, least squares over 25,477 routed nets), because the platform's values
# put Metal5 at half its extracted capacitance and long nets there were under-repaired.
# Resistance, vias included, is the platform's, which matched the extraction
# within 15% at global route. Each corner scales capacitance as sign-off's parasitic corners do.
set layer_capacitance {Metal2 1.326e-04 Metal3 1.620e-04 Metal4 1.438e-04 Metal5 1.765e-04}
set layer_resistance {Metal2 2.53519e-03 Metal3 1.54329e-03 Metal4 6.31424e-04 Metal5 6.84051e-04}

foreach {corner scale} $::rc_corner_scale {
  if {[sta::find_scene $corner] eq "NULL"} continue
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  foreach {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }

  # Placement estimates use one wire for all layers. Steiner trees are short of the
  # routed length on long nets, and the platform's resistance was twice the extracted.
  set_wire_rc -corner $corner -signal -resistance 1.0e-03 -capacitance [expr {2.0e-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-03 -capacitance [expr {1.6e-04 * $scale}]

  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-03
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4e-03
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22e-03
}
