Global route estimate calibrated against extraction
===================================================

Repair after global routing keeps 0.3 ns of setup margin on an estimate that
was never measured against the partition's routed wires. This run measured it
on release 1.2's databases and fitted a new wire table for the estimate.

What was run
------------

``scripts/fit_wire_rc.py`` replayed the partition's global route stage
(``flow/link_partition/global_route.tcl``) on release 1.2's
``4_1_clock_tree.odb`` with four threads, and then timed the routes that the
stage ends with. The replay printed the release's own figures, and its
instances equal those of ``5_1_global_route.odb`` one for one::

   route: repaired, slow corner setup WNS 0.007 ns TNS 0.000 ns, hold WNS 0.231 ns TNS 0.000 ns
   route: antennas repaired, fast corner setup WNS 1.274 ns TNS 0.000 ns, hold WNS 0.046 ns TNS 0.000 ns
   instances: the estimate's database against the stage database given: 0 differ of 23667

On those routes it wrote the endpoints' slack with the flow's table, with the
placement estimate that the tree stage uses, and with the fitted table. Both
sides time the functional mode at slow and fast with ``scan_en`` and
``test_mode`` held at 0, and read the constraints before any parasitics.
The extraction side is ``5_2_detail_route.odb`` with its
``5_2_route_slow.spef``, which has the estimate's cells plus fill and two
diodes, and ``final/final.odb`` with ``final_slow.spef``, where the ECO had
resized 63 cells and added 88. An error is the estimated slack less the
extracted one, so a positive error is optimistic.

Cause
-----

The flow's table gives Metal2 4.24 ohm a um and every via 2 ohm. Extraction
gives all of Metal2 to Metal5 one resistance, and its vias about 20 ohm
(Spike router plan, Repeated bus wire). Net by
net the estimate's Elmore delay then spreads widely about the extracted one
(ratio spread 0.56), while its wire capacitance is right on average. On the
critical endpoints the estimate was optimistic by 0.10 to 0.76 ns, so the
0.3 ns margin did not protect the routed slack. The ECO stage repaired the
misses.

The worst misses lie in the lookup's result paths, which start at the banks.
Their long nets carry more coupling than the average net of their layer: one
of 475 um on Metal5 extracts 138 fF against 95 fF estimated. No per-layer
figure for the whole partition can carry that.

Fit
---

The capacitance of each layer is fitted by non-negative least squares to
every matched signal net's wire capacitance (23,021 nets, coupling counted to
ground). The resistance is then fitted to the Elmore delay at each sink, with
pin loads, as one value for Metal2 to Metal5 and one for Via1 to Via4. A fit
per layer matched the delays slightly better but traded wires against vias
(Metal3 0.07 ohm a um, Via1 45 ohm), which would not hold on another layout.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Layer
     - Flow's table, R and C a um
     - Fitted, R and C a um
   * - Metal2
     - 4.24 ohm, 0.115 fF
     - 0.323 ohm, 0.125 fF
   * - Metal3
     - 1.97 ohm, 0.152 fF
     - 0.323 ohm, 0.161 fF
   * - Metal4
     - 0.56 ohm, 0.137 fF
     - 0.323 ohm, 0.131 fF
   * - Metal5
     - 0.86 ohm, 0.174 fF
     - 0.323 ohm, 0.180 fF
   * - Via1 to Via4, a cut
     - 2 ohm
     - 21.7 ohm

The resistance is an effective value for the estimate's Steiner trees. It is
below the extraction's own figure because the fit also absorbs the routed
wires' extra vias. Capacitances are nominal; the slow corner takes 1.12 times
them in both the estimate and the extraction.

Before and after
----------------

Slack error at slow against ``5_2_route_slow.spef`` (ns). The worst 100 are
the routed layout's 100 worst setup or hold endpoints, the sample is 200
endpoints taken evenly from the rest, and all is every timed endpoint (6,249).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Endpoints, table
     - Mean
     - Spread
     - Most optimistic
     - Most pessimistic
   * - Setup, worst 100, flow's
     - 0.211
     - 0.149
     - 0.759
     - 0.101
   * - Setup, worst 100, fitted
     - 0.062
     - 0.158
     - 0.635
     - -0.060
   * - Setup, sample, flow's
     - 0.011
     - 0.123
     - 0.642
     - -0.270
   * - Setup, sample, fitted
     - -0.032
     - 0.120
     - 0.556
     - -0.371
   * - Setup, all, flow's
     - 0.004
     - 0.112
     - 0.759
     - -0.596
   * - Setup, all, fitted
     - -0.037
     - 0.111
     - 0.720
     - -0.592
   * - Hold at fast, worst 100, flow's
     - 0.056
     - 0.035
     - 0.130
     - -0.006
   * - Hold at fast, worst 100, fitted
     - 0.016
     - 0.021
     - 0.151
     - -0.026
   * - Setup, worst 100, placement estimate
     - 0.600
     - 0.237
     - 1.470
     - 0.301

Against ``final_slow.spef`` the setup error on the worst 100 went from 0.142
(spread 0.045, 0.085 to 0.501) to -0.012 (spread 0.049, -0.084 to 0.377), and
hold at fast from 0.058 to 0.015. With the fitted table 86 of the 100 worst
endpoints are within 0.1 ns. The other 14 are paths of the lookup unit (result
mask and target, launch queue, read data and one bus output), 0.26 to 0.64 ns
optimistic, against 0.27 to 0.76 ns with the flow's table.

Net by net, against the same extraction (median of estimate over extraction,
with its spread, for signal nets):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Signal nets
     - Flow's table
     - Fitted
   * - Wire capacitance, 23,062 nets
     - 1.004 (0.79)
     - 1.069 (0.85)
   * - Elmore delay over 5 ps, 7,986 sinks
     - 0.972 (0.56)
     - 0.789 (0.22)
   * - Elmore delay error, mean and spread
     - 0.5 ps, 9.0 ps
     - -0.7 ps, 4.5 ps

Margins
-------

With the fitted table, repair at global routing can keep 0.15 ns of setup
margin (``ROUTE_SETUP_MARGIN``, now 0.3): 0.10 ns covers the estimate's
optimism on 86 of the worst 100 endpoints, and 0.05 ns, about one spread of
that error, is the allowance. The 14 lookup paths stay with the routed repair,
as in release 1.2. A margin that covered them too would be
0.70 ns, and 685 endpoints lie below that on the fitted estimate. The hold
margin (``HOLD_SLACK_MARGIN``, now 0.1) can be 0.08 ns: 0.06 ns of optimism
on 99 of the worst 100 hold endpoints at fast, plus 0.02 ns. The tree stage
times placement estimates, which were at least 0.30 ns optimistic on every
one of the worst 100 endpoints, so ``TREE_SETUP_MARGIN`` stays at 0.3 ns and
sizes no critical path beyond what its routed wires need.

Not checked
-----------

No layout was built with the fitted table or the new margins; every figure
above comes from timing release 1.2's routes and extraction. The placement
estimate's clock wires took the values that ``CLOCK_WIRE_RC`` now sets
(1.0 ohm and 0.16 fF a um). An earlier run with the platform's clock wire
moved single endpoints by up to 0.05 ns and put the least optimism on the
worst 100 at 0.295 ns. The global route figures repeated exactly between the
two runs. The coupling of the lookup's long nets is not modelled, and the fit
rests on one layout.
