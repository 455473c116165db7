# Wire parasitics for estimates

# Sign-off extracts at nominal and scales capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, so the estimates are scaled alike.
set corner_scale {slow 1.12 fast 0.88}

# set layer values for each corner
# Resistance is the extraction rules' own. Capacitance is fitted so that
# the global-route estimate of full-05c033f's route_prep.odb matches the
# extraction of its route.odb on the nets of the 1,000 worst paths. Metal2
# comes out below its drawn value because global routes count pin access on
# it that the router does not draw. Metal1 carries no signal route.
set layer_capacitance {Metal2 0.983e-4 Metal3 1.609e-4 Metal4 1.436e-4 Metal5 1.925e-4}
dict for {corner scale} $corner_scale {
  set_layer_rc -corner $corner -layer Metal1 -resistance 6.875e-4 -capacitance [expr {0.983e-4 * $scale}]
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance 4.4e-4 -capacitance [expr {$capacitance * $scale}]
  }
}

# set cut resistances from the technology LEF
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-2
}
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# set placement estimates
# Fitted per Steiner micron on full-05c033f's final database: the signal
# values on nets over 200 um routed within 1.3 times their Steiner length,
# pin vias included, and the clock values on the tree's nets. The 1% of nets
# that are routed round an SRAM, at 1.5 times their Steiner length or more,
# are not predicted by any value per micron.
dict for {corner scale} $corner_scale {
  set_wire_rc -corner $corner -signal -resistance 1.4e-3 -capacitance [expr {1.546e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.4e-3 -capacitance [expr {1.485e-4 * $scale}]
}
