# Constraints read on extracted wires
# at_mean_arrival picks the register whose clock arrives nearest the mean at the moment that the
# constraints are read, and the port budgets count from that register. open.tcl reads the
# constraints before any wires are annotated, so on a routed database the reference came from
# estimated wires: on the top's first routed layout with the spine stage, the outputs' hold
# reference was then 0.19 ns earlier than signoff's, which reads its extraction first, and the
# routed repair left 11 output hold misses on link3_tx_data that signoff found (P26).
# A routed stage names this file as FLOW_SDC, the mode's own constraints as MODE_SDC and its
# extraction as SDC_SPEF, the prefix of one file a corner. The stage reads the extraction again
# after the constraints, since a load that the constraints set is timed wrongly until then.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SDC_SPEF)$corner.spef
}
source $::env(MODE_SDC)
