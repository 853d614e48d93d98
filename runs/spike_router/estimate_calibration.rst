Global route estimate calibrated against extraction
===================================================

The top's stages estimate every net at global routing with the spine band's
wire table, and finding P23 put the local merge's worst endpoints 0.45 to
0.56 ns worse on that estimate than on the routed extraction. This run
measured the estimate on release 1.2's databases and fitted a table over all
signal nets.

What was run
------------

``scripts/fit_wire_rc.py`` routed release 1.2's ``5_1_global_route.odb``
again with the top's layer reserves and 30 rounds, as the ``5_1_estimate``
stage does (the stage itself routes every net again after repair), and timed
those routes with the flow's table (``flow/spike_router/wire_rc.tcl``), with
the placement estimate that the tree stage uses (``set_wire_rc -layers``
Metal3 to Metal5), and with the fitted table. The extraction side is
``final/final.odb`` with ``final_slow.spef``, read with the release's
partition views. Both sides time the functional mode at slow and fast with
``scan_en`` and ``test_mode`` held at 0, and read the constraints before any
parasitics. The routed top has the estimated one's cells and 87 more
(antenna diodes and the ECO's hold cells). Timed on ``5_2_route_slow.spef``
instead, the means and spreads below move by 0.01 ns or less, but the most
optimistic setup endpoint overall reads 0.262 instead of 0.613 ns. That
endpoint and the next ones are scan data inputs with over 6 ns of slack, which
the ECO's hold cells slowed by about 0.75 ns. An error is the estimated slack less the extracted one,
so a positive error is optimistic.

Cause
-----

Over all 28,903 matched signal nets the band's capacitances are close to the
fit: Metal5 carries 0.223 fF a um against the band's 0.226, Metal3 0.206
against 0.203, and only Metal2 and Metal4 were high (0.166 and 0.156 against
0.147 and 0.127). The band's wire resistance (0.441 ohm a um) was low for the
estimate's Steiner trees, whose Elmore delays came out at 0.74 of the
extracted ones. The estimate's pessimism on the worst endpoints therefore does
not come from the wire table alone. On the worst endpoint, timed both ways
with the fitted table, the launch clock arrives 0.169 ns later on the estimate
and the capture clock 0.159 ns later, and the data path from the register
clock pin takes 7.625 against 7.545 ns (1.1% slower)::

   fitted:     3.5936 ^ u_local_merge.g_slot[2].u_slot.arrival_event[28]$_DFF_P_/CLK
              11.2188   data arrival time      0.1472   slack (MET)
   extracted:  3.4247 ^ u_local_merge.g_slot[2].u_slot.arrival_event[28]$_DFF_P_/CLK
              10.9695   data arrival time      0.2259   slack (MET)

Fit
---

The capacitance of each layer is fitted by non-negative least squares to each
matched signal net's wire capacitance, coupling counted to ground. The
resistance is then fitted to the Elmore delay at each sink, with pin loads, as
one value for Metal2 to Metal5 and one for Via1 to Via4. TopMetal1 carries
65 um of signal wire in the estimate and keeps its values.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Layer
     - Band's table, R and C a um
     - Fitted, R and C a um
   * - Metal2
     - 0.441 ohm, 0.166 fF
     - 0.627 ohm, 0.147 fF
   * - Metal3
     - 0.441 ohm, 0.203 fF
     - 0.627 ohm, 0.206 fF
   * - Metal4
     - 0.441 ohm, 0.156 fF
     - 0.627 ohm, 0.127 fF
   * - Metal5
     - 0.441 ohm, 0.226 fF
     - 0.627 ohm, 0.223 fF
   * - Via1 to Via4, a cut
     - 20 ohm
     - 22.4 ohm

The fitted resistance is an effective value for the estimate's trees, which
take fewer vias and jogs than the routed wires; the repeater spacing keeps the
band's own figures (Spike router plan, Repeated bus wire). Capacitances are
nominal; the slow corner takes 1.12 times them in both the estimate and the
extraction.

Before and after
----------------

Slack error at slow against ``final_slow.spef`` (ns). The worst 100 are the
routed layout's 100 worst setup or hold endpoints, the sample is 200 endpoints
taken evenly from the rest, and all is every timed setup endpoint (8,186) or
hold endpoint (8,153).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Endpoints, table
     - Mean
     - Spread
     - Most optimistic
     - Most pessimistic
   * - Setup, worst 100, band's
     - -0.279
     - 0.078
     - -0.098
     - -0.445
   * - Setup, worst 100, fitted
     - -0.182
     - 0.091
     - -0.016
     - -0.389
   * - Setup, sample, band's
     - -0.074
     - 0.133
     - 0.258
     - -0.475
   * - Setup, sample, fitted
     - -0.056
     - 0.116
     - 0.241
     - -0.415
   * - Setup, all, band's
     - -0.068
     - 0.139
     - 0.613
     - -0.779
   * - Setup, all, fitted
     - -0.047
     - 0.120
     - 0.616
     - -0.865
   * - Hold at fast, worst 100, band's
     - 0.035
     - 0.016
     - 0.066
     - -0.001
   * - Hold at fast, worst 100, fitted
     - 0.022
     - 0.017
     - 0.058
     - -0.012
   * - Hold at fast, all, band's
     - 0.000
     - 0.029
     - 0.261
     - -0.233
   * - Hold at fast, all, fitted
     - -0.002
     - 0.029
     - 0.340
     - -0.251
   * - Setup, worst 100, placement estimate
     - 0.757
     - 0.168
     - 1.594
     - 0.345

Net by net, signal nets (median of estimate over extraction, with its spread):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Signal nets
     - Band's table
     - Fitted
   * - Wire capacitance, 28,903 nets
     - 1.104 (0.86)
     - 1.044 (0.80)
   * - Elmore delay over 5 ps, 11,010 sinks
     - 0.742 (0.27)
     - 0.911 (0.33)
   * - Elmore delay error, mean and spread
     - -0.9 ps, 4.4 ps
     - -0.1 ps, 3.6 ps

Margins
-------

With the fitted table the estimate is pessimistic on every one of the worst
100 setup endpoints, so repair at global routing needs only the allowance:
``ROUTE_SETUP_MARGIN`` can go from 0.1 to 0.05 ns, about half a spread of the
remaining error. Hold at fast is up to 0.058 ns optimistic on the worst 100,
which agrees with release 1.2, where repair to 0.05 ns left the routed top at
-0.008 ns of hold at fast before its ECO. ``HOLD_SLACK_MARGIN`` should be 0.08 ns at
the tree stage and at global routing (0.06 ns plus 0.02 ns). The placement
estimate was at least 0.345 ns optimistic on every one of the worst 100
endpoints, so the tree stage's ``TREE_SETUP_MARGIN`` can rise from 0.1 to
0.3 ns without sizing any critical path beyond what its routed wires need.

Not checked
-----------

No layout was built with the fitted table or the new margins; every figure
above comes from timing release 1.2's routes and extraction. The estimate's
route is a fresh route of the stage's database, as the estimate stage makes
it, not the stage's own session. The clock tree's later arrivals on the
estimate were measured on one path only, and the fit rests on one layout.
