# Top wire parasitics

# Estimate wires with values fitted to the top's own extraction
# The platform's values put Metal5 at 0.086 fF/um, where the extraction gives 0.195, and the top runs its
# long wires on Metal5, so global routing saw those nets a third lighter than they came out. The values
# below are a least-squares fit of extracted capacitance and resistance against routed length on each layer
# and the via count, over the 5,000 nets longer than 50 um of the first routed top. Sign-off scales
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and the estimates do the same.
set layer_fit {
  Metal2 0.436 0.146
  Metal3 0.445 0.193
  Metal4 0.434 0.179
  Metal5 0.441 0.195
}
set via_resistance 20.0
set wire_resistance 1.21
set wire_capacitance 0.184

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer ohms femtofarads} $layer_fit {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] \
      -capacitance [expr {$femtofarads * $scale * 1e-3}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$via_resistance * 1e-3}]
  }

  # Placement estimates count vias into the resistance per micron
  foreach type {-signal -clock} {
    set_wire_rc -corner $corner $type -resistance [expr {$wire_resistance * 1e-3}] \
      -capacitance [expr {$wire_capacitance * $scale * 1e-3}]
  }
}
