Routed partition with capacitance-only corners
==============================================

This run followed the first signoff (see the record of the run with the ECO
stage). Extraction and the wire model scale only the capacitance, by 1.12 and
0.88, the repair at global routing keeps 20% of capacitance and slew margin,
and the ECO stage takes every endpoint within 0.1 ns of a miss and splits the
nets over Liberty's limits.

What the tools reported
-----------------------

On extracted wires after detailed routing, 20 endpoints were within the
margin. The ECO split five nets over the limits and two clock nets, upsized
six cells, and routed 26 nets again::

   eco: u_lookup.access_pending split, 9 loads moved to eco_split_410440
   eco: 6 cells resized, 7 cells added
   eco: 26 nets to route again
   eco: routed again and extracted, slow corner setup WNS -4.039 ns TNS -27.973 ns, hold WNS 0.225 ns TNS 0.000 ns
   eco: 0 endpoints still miss

Signoff passed 26 checks, gate simulation among them now that the top's
assertion no longer fires from a random start, and failed three::

   FAIL  electrical   17 of 19 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lookup.u_registers.double_event_index[1]$_DFF_P_/Q 300.4 fF (at most 300)
   FAIL  slack        39 of 42 items passed
         output_setup/func/slow_1p08V_125C: -4.2758 ns (at least 0), scan_lockup_7/Q to scan_out[7]; 8 of 116 endpoints miss
   ERROR record       runs/signoff.csv has no row for link_partition

Diagnosis and fix
-----------------

The functional setup misses inside the partition are gone. One net is 0.4 fF
over the 300 fF limit in signoff's extraction while the flow's own extraction
kept it under, so the ECO stage now splits nets against 90% of Liberty's
capacitance and slew limits (0.27 pF and 2.25 ns). The scan outputs still
need a setup exception in the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Signoff figure
     - First signoff
     - This run
   * - Setup WNS, func, slow, without scan outputs
     - -0.025 ns
     - met
   * - Capacitance over the limit
     - 6 pins, worst 361.4 fF
     - 1 pin, 300.4 fF
   * - Slew over the limit
     - 2 pins, worst 2.936 ns
     - none
   * - Hold WNS, all modes and corners
     - 0.054 ns
     - 0.054 ns
   * - Cell area without banks
     - 366,210 um2
     - 366,400 um2

Not checked
-----------

The record check has no row to compare with yet.
