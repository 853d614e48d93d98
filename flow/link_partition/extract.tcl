# Routed parasitics

# Extract the wires once a corner, write the SPEF and read it for that corner if the session has it
# The rules are nominal only, so each corner scales their capacitance by its own factor. The
# extractor scales by the ratio of the new factor to the last one that it was given, even after
# extracting afresh, so the factors go back to 1 after each corner. Without that the typical
# SPEF held 1/1.12 of the nominal capacitance.
define_process_corner -ext_model_index 0 X
foreach {corner factor} $::env(RC_FACTORS) {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef_prefix$corner.spef
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  if {[lsearch $::env(CORNERS) $corner] >= 0} {
    read_spef -corner $corner $spef_prefix$corner.spef
  }
  puts "extract: $corner wires at $factor of the nominal capacitance, wrote $spef_prefix$corner.spef"
}
