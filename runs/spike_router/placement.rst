Top-level placement
===================

These runs took ``spike_router`` from its synthesized netlist, with the four
partitions as blocks and the two top SRAMs at the centre of the north edge,
through placement and a trial global route. The sections up to What went
unchecked record the runs on the first outline (6,580 x 1,100 um, partitions
of 1,532.16 x 780 um); the last section records the run on the frozen
outline.

What the tools reported
-----------------------

The first placement used routability-driven global placement at a target
density of 0.60. It spread the top's 16,000 cells over the whole 6.5 mm
spine and pulled the local merge's slots apart::

   worst setup slack         -5.207 ns (-61.4% of the period)
   total negative slack    -8621.310 ns

With the kit's default routing reserves, the trial global route then
overflowed almost entirely over the span of the two SRAMs::

   Metal3          328286        142790           43.50%             6 /  1 / 20035
   Metal5          622178        235709           37.88%             7 /  1 / 10714
   Total          1679069        530849           31.62%            18 / 10 / 35604

Diagnosis
---------

The partitions block every layer up to TopMetal1, so the spine is the only
east-west corridor for the top's own routing. Over the SRAMs only Metal5
runs east-west, about 640 tracks against 600 to 750 nets that cross the
centre. The default reserves took half of Metal3 and a fifth of Metal5
away, and the spread placement lengthened every bus and merge net.

Fix
---

Routability-driven placement was dropped, port buffering moved after global
placement (timing-driven placement crashed with it before), and the target
density was raised so that the local merge stays compact. The routing
reserves were reduced to Metal2 0.5, Metal3 0.15 and 0.05 above.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target density
     - Placed setup WNS (ns)
     - Placed TNS (ns)
     - Trial route overflow
   * - 0.45
     - -2.31
     -
     - 13,558
   * - 0.60
     - -0.03
     -
     - 416
   * - 0.75
     - +0.412
     - 0
     - 0

The kept run places at 75% of the core (cells at scan flop area plus the
macros), with the top's cells filling 17.5% of the spine. The SRAMs' early
clock is modelled at this stage as a -1.0 ns latency on their clock pins.

What went unchecked
-------------------

On the trial global route the setup slack is -3.40 ns (TNS -208 ns). Two
long nets account for it: ``u_link0/cfg_rdata[25]`` into the crossing's
read-data register, and the SRAM capture register ``captured[57]`` into the
SEC-DED decoder, each driving about 0.75 pF. Neither was repaired, since no
repair runs after the trial route. The clock tree, routing, IR drop, DRC and
shift-mode timing of the top were not run in these runs.

Run on the frozen outline
-------------------------

The frozen outline is 7,020 x 1,170 um with partitions of 1,536.96 x 780 um
and a 170 um bus band under the SRAMs (``runs/spike_router/global_route.rst``
gives the reason). The same scripts and density (0.75) gave::

   place: worst setup slack -0.073 ns after global placement
   place: worst setup slack 0.090 ns after repair
   timing: worst setup slack 0.038 ns, 0.4% of the 8.474 ns period

and the trial global route after placement had no overflow (WNS -1.43 ns on
unrepaired long nets), against 69 gcell edges and -5.02 ns on the first
outline with this netlist.
