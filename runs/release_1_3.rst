Release 1.3: the first-error change in metal
============================================

This record describes the tree of release 1.3's record commit, b200487. The
tree has since folded release 1.3's patch into its RTL, model and bench, and
the files named below under ``eco/`` and the targets ``make check-release-1-2``
and ``make eco-bench-release-1-2`` are in that commit only.

Release 1.3 makes ECC_STATUS hold the first double error
(``runs/release_1_3_function.rst``) as a change that a block which has gone
to the mask would get: in metal only, on release 1.2's tape-out database,
with one spare cell at each level. No cell is added, removed, resized or
moved, the base layers stay exactly as released, and only the patch's nets
are routed again. This record is of the trial in the working build, whose
release 1.2 databases equal the tape-out manifest (``make check-release-1-2``,
8 of 8 files). The clean-checkout ``make signoff`` of commit ef6dca9 then
made the release (``runs/spike_router/clean_checkout.rst``, Release 1.3): it
rebuilt release 1.2 equal to the manifest, and every release 1.3 file that it
made (both levels' final DEF, netlist, unfilled and filled GDS, and views)
equals the trial's byte for byte, its SPEF files but for their dates. Its
signoff figures equal the trial's, so the figures below stand for the
release.

The patch
---------

The status register's clock gate takes ``NAND3(~status_clear, ~double_event,
rst_n)``, with ``~double_event`` from an inverter that also feeds one other
gate. Release 1.3's enable, ``status_clear || (double_event
&& !status_seen) || !rst_n``, is the same NAND3 with ``~double_event OR
status_seen`` on its middle input. A spare ``sg13g2_a21o_2`` with both AND
inputs on the inverter's output and ``status_seen`` on its OR input gives that
term. The patch is one spare a level: the gate's middle input moves to the
spare's output, and the spare's three inputs leave its group's tie nets
(``eco/link_partition.tcl``, ``eco/spike_router.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Gate and inverter
     - Spare taken
     - Nets routed again
   * - ``link_partition``
     - ``_28387_``, ``_28385_``
     - ``spare_g06_a21o_2``, about 115 um away
     - ``_07178_``, ``u_lookup.u_registers.status_seen``, ``eco_status_open``
       (new), tie nets ``spare_g06_low0`` and ``spare_g06_low1``
   * - ``spike_router``
     - ``_29262_``, ``_29261_``
     - ``spare_g21_a21o_2``, about 200 um away
     - ``_09672_``, ``u_local_lookup.u_registers.status_seen``,
       ``eco_status_open`` (new), tie nets ``spare_g21_low0`` and
       ``spare_g21_low1``

The pictures show each level's routed layout with the patch's area boxed,
and that area with the patch's wires alone (``make eco-pictures``):

.. image:: link_partition/link_partition_release_1_3_patch.png
   :alt: The partition's patch, from the gate at the right to group 6's spare at the top left

.. image:: spike_router/spike_router_release_1_3_patch.png
   :alt: The top's patch, from the local lookup's gate at the right to group 21's spare at the left

The whole levels are in ``runs/link_partition/link_partition_release_1_3.png``
and ``runs/spike_router/spike_router_release_1_3.png``.

Signoff's equivalence compares each edited netlist with the synthesis of
release 1.3's RTL before anything is routed, and passes at both levels
(6 of 6 items). Release 1.2's final partition against the same netlist fails,
on exactly the ten ``status_index`` registers::

   fail registers: 10 of 2570 registers' next states differ from the synthesised
   netlist: u_lookup.u_registers.status_index[0], ...

Routing only the patch
----------------------

The scratch session holds 23,801 nets of the partition (353,085 shapes) and
29,808 of the top (507,676) as special nets, and routes the five patch nets
of each level on Metal2 and Metal3, with Metal1 for pin access. The partition
routed in about 20 s with no violation and no antenna break (453 um of wire,
253 um on Metal2 and 200 um on Metal3). The top's five nets (850 um, 410 um
on Metal2 and 440 um on Metal3) took the detailed router 14 rounds to
end with no violation. Outside those five nets, both
final DEFs are byte for byte release 1.2's: every other net entry, and the
components, pins and special nets before them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (flow's final timing)
     - Release 1.2
     - Release 1.3 trial
   * - Partition setup at slow (ns)
     - +0.141
     - +0.141
   * - Partition hold at fast (ns)
     - +0.048
     - +0.048
   * - Top setup at slow (ns)
     - +0.226
     - +0.226
   * - Top hold at slow (ns)
     - +0.030
     - +0.031
   * - Partition wire length (um, signoff)
     - 1,303,570
     - 1,303,880

The patched path, from ``double_event`` through the inverter, the spare and
the NAND3 to the clock gate, has 6.37 ns of setup slack at slow in the
partition and 5.57 ns at the top (the flow's timing of the final databases,
functional mode). The spare and its wires add 0.33 ns and 0.45 ns, within the
0.6 ns that the plan budgets for a fix at a group's reach.

The partition's views, written again from its patched database, keep release
1.2's clock insertion to the last digit at every corner
(``scripts/compare_views.py``). Eight of 1,404 other tables moved, by at most
2.77 ps at slow: the setup of ``rst_router_n`` and ``test_mode`` and the hold
of ``scan_en`` (their worst endpoints were not traced), and ``scan_out[0]``'s
clock to output by 0.01 ps. The LEF abstract is unchanged. The top's own views
keep their clock insertion as well: at most 178 of their 1,790 other tables
moved at a corner, by at most 0.06 ps, and its LEF abstract is unchanged too.

Sign-off
--------

Both levels' whole signoff runs of release 1.3 (``signoff/eco/``, with the
locked limits, the density rules, ``files.synth`` the synthesis of release
1.3's RTL, the bench of the patched copy with its new run, and the
``[frozen]`` table) pass and are recorded in ``runs/signoff.csv``; the top's
``levels`` check reads the partition's run::

   PASS  equiv        6 of 6 items passed, 55 s
   PASS  frozen       14 of 14 items passed, 58 s
   PASS  gatesim      24 of 24 items passed, 345 s
   PASS  drc          3 of 3 items passed, 622 s
   SIGNOFF PASS link_partition-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       14 of 14 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 542 s
   PASS  drc          3 of 3 items passed, 2796 s
   SIGNOFF PASS spike_router-eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (signoff)
     - Release 1.2
     - Release 1.3 trial
   * - Partition setup, hold (ns)
     - +0.141, +0.048
     - +0.1414, +0.0479
   * - Top setup, hold (ns)
     - +0.226, +0.030
     - +0.2260, +0.0308
   * - Partition, top power at typical (mW)
     - 8.509, 56.044
     - 8.509, 56.046
   * - Top wire length (um)
     - 3,054,945
     - 3,055,560

Masks that change
-----------------

``make eco-own-checks`` compares each level's final GDS with release 1.2's,
flattened with the fill (``scripts/gds_xor.py``). Every base layer and every
layer from Via3 up is unchanged at both levels; the top's figures include its
four partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layer
     - Partition XOR (um2)
     - Polygons
     - Top XOR (um2)
     - Polygons
   * - Metal1
     - 0.062
     - 3
     - 0.280
     - 15
   * - Via1
     - 0.193
     - 6
     - 1.052
     - 34
   * - Metal2
     - 52.925
     - 45
     - 292.042
     - 234
   * - Metal2 fill
     - 98.226
     - 22
     - 578.209
     - 118
   * - Via2
     - 2.310
     - 64
     - 12.202
     - 338
   * - Metal3
     - 56.275
     - 27
     - 310.220
     - 146
   * - Metal3 fill
     - 57.888
     - 16
     - 243.439
     - 67
   * - Activ, GatPoly, Cont, implants, wells and every other base layer
     - 0
     - 0
     - 0
     - 0
   * - Via3 to TopMetal2, fill included
     - 0
     - 0
     - 0
     - 0

So five masks change, Metal1, Via1, Metal2, Via2 and Metal3, the same five
at both levels. Metal1 and Via1 change only where the router reached the
pins. Signoff's ``frozen`` check holds the database side: ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept,
and Via3 to TopMetal2 kept in ``layers``, 14 of 14 items at both levels,
with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
all 0 and ``nets_rerouted`` 5.

Fill stays as drawn in release 1.2 except where the new wires need room
(``flow/common/eco_fill.py``): 22 Metal2 and 16 Metal3 pieces go in the
partition, 30 Metal2 and 3 Metal3 in the top's own fill. The partition's
Metal2 density goes from 35.61% to 35.60%, over the kit's 35%. Fill timing on
the patched databases (``make eco-fill-timing``) repeats release 1.2's tables:
partition setup +0.141 to +0.106 ns, top setup +0.226 to +0.207 ns and hold
+0.031 to +0.017 ns at slow, flat setup +0.141 to +0.106 ns, every check
positive, so the keep-out still holds.

Spares used and left
--------------------

From ``scripts/spare_use.py`` on both final databases:

.. list-table::
   :header-rows: 1
   :widths: 18 10 32 40

   * - Level
     - Groups
     - Used
     - Gates and flop left, by group
   * - ``link_partition``
     - 16
     - spare_g06_a21o_2
     - 15 with 11, spare_g06 with 10
   * - ``spike_router``
     - 25
     - spare_g21_a21o_2
     - 24 with 11, spare_g21 with 10

Only the spare taken loses ``dont_touch``; the other 207 gates and ties of the
partition and 324 of the top keep it.

What failed on the way
----------------------

- The first top patch took group 9's AND-OR, 140 um from the gate. Its tie
  nets ran on Metal4, so routing them again on Metal2 and Metal3 removed two
  Via3s, and ``frozen`` failed on Via3 and Metal4. Group 21, whose tie nets
  stay below Metal4 like every other group's, took its place.
- A final database read back from the spliced DEF passed ``frozen``, but its
  views gave a Liberty area 135 um2 larger than release 1.2's with no cell
  changed. The patch's routing is now written into the edit stage's database
  instead, and the views match release 1.2's apart from the patch's own
  effect.
- The scratch session stopped on GRT-0029 for a partition output that the top
  leaves unread, a one-pin net with no wire. Unrouted nets are held as
  special nets too.
- The router's patches on tapered wires (``NEW Metal3 TAPER ( x y ) RECT``)
  were first read with the wrong layer name, which crashed the session.

The steps of ``make signoff`` after the top's signoff run (own checks with
the GDS XOR, hand-off package, worst paths, fill timing and the four reports)
were run side by side in the working build, as ``make signoff`` now runs them,
in 29 minutes, and all passed; the worst-path record came out the same.

At 9bd8402 the release 1.3 stages also stamp their level's common inputs
(configuration, constraints, shared session scripts), so all of them ran
again in the working build. Their twenty outputs (both levels' final DEF,
netlist, database, unfilled and filled GDS, views and routed patch DEF) came
out byte for byte the same, so the signoff runs above still describe them.

What went unchecked
-------------------

- No antenna break arose, so the jumper repair of the route stage has not
  been exercised on this layout.
