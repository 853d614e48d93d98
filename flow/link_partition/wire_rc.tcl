# Routed wire model

# Take each layer's capacitance per um, and one resistance for Metal2 to Metal5 and one for their
# vias, from a least-squares fit over the signal nets of release 1.2's extraction
# (runs/link_partition/estimate_calibration.rst). The capacitance is fitted to each net's wire
# capacitance, coupling included, and the resistance to the Elmore delay at each sink. The
# resistance is an effective figure for global route's Steiner trees, not the layers' own: it also
# carries the routed wires' extra vias and jogs.
set extracted {
  Metal2 0.323E-03 1.25E-04
  Metal3 0.323E-03 1.61E-04
  Metal4 0.323E-03 1.31E-04
  Metal5 0.323E-03 1.80E-04
}
set via_resistance {Via1 21.7E-03 Via2 21.7E-03 Via3 21.7E-03 Via4 21.7E-03}
source $::env(FLOW_COMMON)/layer_rc.tcl
set_extracted_rc $extracted $via_resistance
