# Top-level wire model

# Take each layer's capacitance per um, and one resistance for Metal2 to Metal5 and one for their
# vias, from a least-squares fit over the signal nets of release 1.2's extraction
# (runs/spike_router/estimate_calibration.rst). The capacitance is fitted to each net's wire
# capacitance, coupling included, and the resistance to the Elmore delay at each sink. The
# resistance is an effective figure for global route's Steiner trees, not the layers' own: it also
# carries the routed wires' extra vias and jogs. TopMetal1 carries too little wire to fit and keeps
# its typical values.
# The repeater spacing rests on the spine band's own figures (Spike router plan, Repeated bus
# wire), which REPEATER_SPACING carries, not on this table.
set extracted {
  Metal2    0.627E-03 1.47E-04
  Metal3    0.627E-03 2.06E-04
  Metal4    0.627E-03 1.27E-04
  Metal5    0.627E-03 2.23E-04
  TopMetal1 0.011E-03 1.11E-04
}
set via_resistance {Via1 22.4E-03 Via2 22.4E-03 Via3 22.4E-03 Via4 22.4E-03 TopVia1 4.0E-03}
source $::env(FLOW_COMMON)/layer_rc.tcl
set_extracted_rc $extracted $via_resistance
