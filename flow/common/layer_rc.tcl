# Layer resistance and capacitance

# Set each layer's resistance and capacitance per um, and each via's resistance, at every corner
# of the session. Each corner scales the capacitance by its factor, as extraction does.
proc set_extracted_rc {layers {vias {}}} {
  foreach {corner factor} $::env(RC_FACTORS) {
    if {[lsearch $::env(CORNERS) $corner] < 0} {
      continue
    }
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach {via resistance} $vias {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
}
