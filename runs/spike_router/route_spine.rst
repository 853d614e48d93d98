Routed top with the spine stage
===============================

These runs took the top with the spine stage (commits ba8f8b5 to 3a17f84,
placement, tree and global route of ba8f8b5) through detailed routing, the
routed repair and the final database, at eight threads. The global route
before them read -0.919 ns at slow after repair
(``runs/spike_router/global_route_spine.rst``).

Detailed route
--------------

Detailed routing took 45 minutes and ended with no violation. Three antenna
rounds left one net over the rule. On the extracted wires::

   route: extracted, slow corner setup WNS -0.523 ns TNS -110.150 ns, hold WNS 0.029 ns TNS 0.000 ns
   route: extracted, typ corner setup WNS 2.022 ns TNS 0.000 ns, hold WNS 0.019 ns TNS 0.000 ns
   route: extracted, fast corner setup WNS 2.848 ns TNS 0.000 ns, hold WNS -0.017 ns TNS -0.017 ns
   route: 620 endpoints miss setup or hold

The worst endpoints are the local merge's held entries and held valid bits,
as at global route.

Routed repair
-------------

The first round ran the resizer on the extracted wires (drive, then setup with
0.1 ns of margin, then hold), legalized only the changed cells and routed the
changed nets again. It stopped at once on the timer's fanout count::

   Signal 11 received
   2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...)

The crash repeats on the placed and the clock tree databases, so the round now
counts fanout misses itself (nets whose driver has more than Liberty's eight
sinks). The round then ran twice, first with the platform's wire table for the
nets that it changed, then with the top's:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slow corner
     - Before the round
     - Platform's table
     - Top's table
   * - repair, changed nets estimated
     - -0.523 ns
     - -0.228 ns (TNS -6.8 ns)
     - -0.230 ns (TNS -5.6 ns)
   * - cells added or resized, nets routed again
     -
     - 390, 871
     - 375, 832
   * - routed again and extracted
     - -0.523 ns (TNS -110.2 ns)
     - -0.834 ns (TNS -331.5 ns)
     - -0.830 ns (TNS -370.4 ns)
   * - slew, capacitance or fanout misses
     - 6
     - 30
     - 13

Both made the layout worse once their nets were routed. The worst path after
the round runs through buffers that the round added, each of the smallest
size and each driving wire that its estimate had not seen::

   8    0.144    0.740    0.681    6.735 v fanout9360/X (sg13g2_buf_1)
   1    0.029    0.158    0.237   12.385 v rebuffer8529/X (sg13g2_buf_1)

The top's table did not change the outcome, which suggests that the resizer
does not estimate the nets it changes from the table at all once the extracted
wires are read; this was not confirmed inside the tool. The flow
therefore keeps the routed layout's setup and runs one round for hold alone
(``ECO_REPAIR = hold``).

Hold round and final database
-----------------------------

The hold-only round added 22 cells and routed 44 nets again; it left setup
where the route had it and met hold at every corner::

   eco: routed again and extracted, slow corner setup WNS -0.523 ns TNS -110.400 ns, hold WNS 0.029 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 2.847 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   final: 30469 cells without fill, 5617416 um2 with macros, utilization 69.6%
   final: 1 nets break antenna rules

The flow's final timing of the functional constraints without the flow's
scan bound (``6_3_timing_func_slow``) read -0.923 ns (TNS -118.4 ns, 633
endpoints), the same as signoff below, from ``u_link1``'s scan output to
``u_link2``'s scan input.

Whole signoff run
-----------------

``make signoff-top`` on this layout passed every group but four (signoff's
lines)::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: source_data[19] on Metal3 at hold8254/A (ratio 239.41, at most 200.00)
   OPEN  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.92311 ns (at least 0), u_link1/scan_out[6] to u_link2/scan_in[6]; 633 of 7548 endpoints miss, by 118.4 ns in all
         fail output_hold/func/slow_1p08V_125C: -0.15799 ns (at least 0), u_link3/link_tx_data[3] to link3_tx_data[3]; 11 of 213 endpoints miss, by 0.9559 ns in all
         fail output_hold/func/typ_1p20V_25C: -0.097882 ns (at least 0), u_link3/link_tx_data[3] to link3_tx_data[3]; 12 of 213 endpoints miss
         fail output_hold/func/fast_1p32V_m40C: -0.058058 ns (at least 0), u_link3/link_tx_data[3] to link3_tx_data[3]; 13 of 213 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 174.21 ps (at most 150), u_local_lookup.u_table.bank_read[1]$_DFF_PN0_/CLK; 1 of 3227 pins over

DRC passed (2,948 s; the kit's density rules not checked). The run ended::

   SIGNOFF FAIL spike_router (not signed off): 24 passed; failed: antenna, ir, clocks, electrical, levels; open: slack, record

The levels group failed because the partition's recorded run predates the
spine stage's change to ``rtl/spike_router.sv``, which its configuration also
reads::

   fail link_partition: build/link_partition/signoff_full/report.json says PASS, but changed since: rtl/spike_router.sv

The partition's whole run was therefore repeated: SIGNOFF PASS, 29 checks,
setup +0.053 ns and hold +0.035 ns as before, recorded with ``--record`` in
``runs/signoff.csv`` (its power on the bench's present workload is 8.368 mW,
against 9.643 mW on the shorter workload of its first record). The electrical and ir groups failed only on their pending rows, because
nothing under them fails any more: slew, capacitance and fanout are clean,
and the static drop is 0.08% on VDD and 0.11% on VSS (first pass 2.82% and
1.96%), so both rows were removed. Equivalence, crossings, LVS, routing,
power, the gate-level bench, coverage and mutants passed.

The scan hops miss because the scan flops' setup checks at the scan input
hold whatever ``scan_en`` is, so signoff times them in the functional mode,
while the flow had bounded them at 20 ns as shift-only and never repaired
them (finding P25). The output hold misses compare ``u_link3``'s outputs with
the mean arrival of the top's registers, which signoff puts 0.19 ns later
than the flow's own timing did (the flow's final timing read +0.029 ns).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Result
     - Figures
   * - scan-chains
     - pass
     - 9 chains from scan_in to scan_out; 1,674 to 1,679 flops in chains 0
       to 7 with the spine, 97 in chain 8; each pattern out after exactly
       its length
   * - four-state
     - pass
     - final netlists of both levels: 1,349 samples after reset and 569 in
       traffic, none with a control output unknown (P15 closed)
   * - tm2-spacing
     - pass
     - 16 wide TopMetal2 parts, none closer than 5.0 um over 50 um
   * - ir-sum
     - pass
     - 0.058% (partition, repeated run) + 0.111% (top, VSS) = 0.169% against 3%
   * - current-density
     - pass
     - every segment of both supplies within the technology LEF's limits
   * - flat-timing
     - fail
     - func setup -1.119 ns at slow, at the partitions' first scan flops
       behind the hops (P25); hold -0.185 ns at slow and -0.090 ns at fast
       in both modes, on the local skid's spare data and the local output
       stage; shift setup +6.044 ns

What went unchecked
-------------------

A setup round that routes each change before the next (small batches), or one
that estimates the changed nets from a global route, was not tried.
