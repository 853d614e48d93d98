# Routed wire model

# Take each layer's resistance and capacitance per um from extraction of this layout
# The platform's values give Metal5 half the extracted capacitance, where it runs between the
# banks' Metal5 straps and under the TopMetal1 straps, and Metal2 60% of the extracted resistance.
# Repair after global routing then sees the long Metal5 detours around the banks as they will be.
set extracted {
  Metal2 4.24E-03 1.15E-04
  Metal3 1.97E-03 1.52E-04
  Metal4 0.56E-03 1.37E-04
  Metal5 0.86E-03 1.74E-04
}
source $::env(FLOW_COMMON)/layer_rc.tcl
set_extracted_rc $extracted
