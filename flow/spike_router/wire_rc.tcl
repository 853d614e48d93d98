# Top-level wire model

# Take each layer's resistance and capacitance per um from the routed top's own extraction
# Long nets that run 80% or more on one layer in the spine were measured, coupling included: Metal5
# there carries 2.6 times the platform's capacitance, most of it to the neighbouring bus wires,
# and Metal2 to Metal5 share one resistance. Vias take the extraction's 20 ohm a cut (the
# platform gives 2). Metal2 and Metal4 rest on a fit over all spine nets, and TopMetal1 on its
# typical values.
set extracted {
  Metal2    0.441E-03 1.66E-04
  Metal3    0.441E-03 2.03E-04
  Metal4    0.441E-03 1.56E-04
  Metal5    0.441E-03 2.26E-04
  TopMetal1 0.011E-03 1.11E-04
}
set via_resistance {Via1 2.0E-02 Via2 2.0E-02 Via3 2.0E-02 Via4 2.0E-02 TopVia1 4.0E-03}
source $::env(FLOW_COMMON)/layer_rc.tcl
set_extracted_rc $extracted $via_resistance
