Integration notes
=================

``spike_router`` is a hard macro for the digital strip of each reticle. It
moves spike events between the reticle's neuron arrays and its four neighbor
reticles, and you configure it over a 32-bit AHB-Lite slave port. The block is
a 6:1 strip of 7,020 x 1,170 um on IHP SG13G2, with the neuron-array macro
to its north and the link PHY row to its south. Its ports, registers and
resets are specified in *Bhujang-ER interface*, and its floorplan and budgets
in *Spike router plan*.

This note describes release 1.3, a metal-only change on release 1.2's
tape-out database, and release 1.2 beneath it. Each was built by ``make
signoff`` from a clean checkout with an empty build folder
(``runs/spike_router/clean_checkout.rst``); release 1.3's run rebuilt
release 1.2 from the tree, found it equal to its manifest and patched it.
Both levels pass their whole signoff runs, recorded in ``runs/signoff.csv``;
flat timing across both levels passes in both modes at slow and fast; every
own check passes; and ``make handoff`` (release 1.3: ``make eco-handoff``)
builds and checks the package. Figures below say which layout they come
from: release 1.2 or 1.3, release 1.1, or earlier ones kept for comparison:
release 1.0 (flow of
692d5ed, views with an ideal clock edge), the first pass (commit 0a77d55,
before the spine stage), the second route of the spine stage (055b957), the
third route (c5efd27) and the mean tree (3e74823, the same placement as
release 1.0 without the clock-pin buffers).

Release 1.4 (in work)
---------------------

Release 1.4 is a new layout at both levels and is not yet signed off at the
top (README). At the boundary it changes, against release 1.3: the AHB
slave's behaviour in and around a fabric reset (*Bhujang-ER interface*,
Resets and Transfers); the tester's ``scan_en`` timing, counted from the
router clock's shift edge (Scan, below); and the top's pins, of which the
local port's 68 on the north edge (``local_rx_*`` and ``local_tx_*``) stand
7.68 um further east in release 1.4's layout (``handoff/spike_router.pins``,
written from the final DEF of the flow of 7d93a1a). The partition's pins are as in release 1.3.

Release 1.3
-----------

Release 1.3 changes one register rule and nothing else at the block's
boundary. ECC_STATUS of every port window holds the index of the first double
error since reset or the last write, where release 1.2 held the last one
(*Bhujang-ER interface*, Port registers and Changes). Software that reads it
after a burst of double errors gets the entry that failed first; a write
still clears it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change from release 1.2
   * - Function
     - ECC_STATUS as above; every other register, every port and every
       latency is unchanged.
   * - GDS
     - Metal1, Via1, Metal2, Via2 and Metal3 change, fill on Metal2 and
       Metal3 included, at both levels. Activ, GatPoly, Cont, every implant
       and well, and every layer from Via3 up are exactly as released,
       fill included (the layer-by-layer XOR of ``make eco-own-checks``).
   * - LEF abstracts
     - unchanged, pins, obstructions and antenna areas included: the patch is
       inside each level and moves no pin.
   * - Liberty views
     - The block's clock insertion equals release 1.2's at every corner, and
       its other arcs moved by at most 0.06 ps. Inside, the partition's views
       keep their clock insertion too, and eight of their 1,404 other tables
       moved, by at most 2.8 ps at slow (the setup of ``rst_router_n`` and
       ``test_mode`` and the hold of ``scan_en``). Use release 1.3's views
       with release 1.3's GDS.
   * - Netlists and SPEF
     - one spare ``sg13g2_a21o_2`` a level joined in, and five nets a level
       routed again; no cell added, removed, resized or moved.

The figures of release 1.3 come from its clean-checkout run (tag ``v1.3``, commit b200487),
whose files equal the trial's in the working build byte for byte
(``runs/release_1_3.rst``).

Hand-off package
----------------

``make handoff`` gathers every view from one routed database into
``build/handoff``, writes a ``MANIFEST`` of their SHA-256 sums, and then checks
that the package matches that database and its signoff run
(``scripts/check_handoff.py``). The check fails unless the GDS is the file that
the recorded signoff run read and that run gave PASS, the LEF's size and pins equal the final DEF's,
each pin's antenna areas in the LEF and in the partition's abstract equal the sums over the cells on
its net (see Antennas), the Liberty pins equal the LEF's, the netlists and SPEF come from the same
database, and the pin order equals the final DEF's.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - full layout, top and the four partitions merged
     - one
   * - LEF abstract
     - outline, signal pins with their antenna areas, TopMetal2 supply pins,
       obstructions
     - one
   * - Liberty timing model
     - arcs from the block's pins for both clocks, written one corner to a
       session
     - slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V,
       -40 °C cells with the SRAM's -55 °C view)
   * - Netlist
     - gate-level Verilog of ``spike_router`` and ``link_partition``
     - one
   * - SPEF
     - parasitics of the top and of ``link_partition``
     - slow with maximum RC, typical, fast with minimum RC
   * - SDC
     - the block's constraints in plain SDC, written by OpenSTA from the
       final database at the slow corner, with each port delay counted from
       the register named by ``-reference_pin``
     - ``func``, ``shift``
   * - Pin order
     - every signal pin by edge, in placement order, with its position and
       layer (``handoff/spike_router.pins``)
     - one

The kit has no fast standard-cell view at -55 °C, so the fast corner pairs the
cells' -40 °C view with the SRAM's -55 °C view. Time the block with its
Liberty views rather than with the budgets below, because the views include
its clock insertion delay and the real arcs at each pin, and correct them as
the next section describes.

Timing model
------------

The Liberty views are written in OpenSTA from the final netlists of the top
and the partitions with both levels' parasitics, so each partition's
registers see the clock edge that the top's tree gives them. Derate the
block's cell as you derate any other cell, because its clock-to-output arcs
carry no on-chip variation. Its setup and hold arcs already include the
block's 5% derates, so give the block no check derate of its own. The setup
arc on ``rst_router_n`` states the constraints' bound on the reset's
assertion, one router period without the block's clock latency.

``scripts/compare_timing_model.py`` (``make timing-model``) compares the
Liberty arc at every port (input setup and hold, clock to output) with the
worst flat path of the whole block, top and four partitions, at slow,
typical and fast, and fails where the model is optimistic by more than
50 ps. It reads each clock-to-output arc as your timer does, at the output
load plus the pin's own capacitance and with the constraints' cell derates.
On the release 1.3 layout, as on release 1.1's, every arc is within 26 ps of
flat timing (release 1.0: 25 ps). Each corner's view is written in a timing
session of its own, since a session with several corners loaded gives the
fast view the slow corner's clock-to-output and so hides hold misses; in
release 1.3's partition views ``cfg_ack`` leaves the clock after 1.951 ns at
slow, 1.220 ns at typical and 0.817 ns at fast (each table's first entry).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Most optimistic
     - Largest difference
   * - slow
     - 21 ps, ``local_tx_data[8]`` (min clock to output)
     - 26 ps pessimistic, ``local_tx_data[8]`` (max clock to output)
   * - typical
     - 14 ps, ``local_tx_valid`` (min clock to output)
     - 16 ps pessimistic, ``local_tx_data[9]`` (max clock to output)
   * - fast
     - 9 ps, ``local_tx_valid`` (min clock to output)
     - 10 ps pessimistic, ``local_tx_data[9]`` (max clock to output)

The setup and hold arcs agree with flat timing by construction: the views
stage computes each of them in the same flat session that the comparison
repeats, so the comparison shows that they are written and read back
correctly, not that their definition is right. The definition is the
constraints': each port's worst path to a register of the block, with the
block's derates and without clock uncertainty, counted from the port to the
rising clock edge at the block's clock pin.

Outline and pins
----------------

Place the block in R0. Its pins are fixed to its edges and the partitions'
link pins line up with the PHY row, so no other orientation can be used. The
outline is 7,020 x 1,170 um, the LEF's SIZE, locked at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Neighbor and pins
   * - north
     - Neuron-array macro. The local port is west of the top's SRAMs.
       ``clk_router``, ``rst_router_n``, ``test_mode`` and ``scan_en`` are
       at the SRAMs' west end, near the centre. ``clk_fabric``,
       ``rst_fabric_n``, ``scan_in[8]`` and ``scan_out[8]`` are at their east
       end, followed by AHB-Lite. ``scan_in[7:0]`` are at the block's west
       end, and ``scan_out[7:0]`` above ``u_link3``, where the router chains
       end.
   * - south
     - Link PHY row. The PHY of link ``k`` abuts the block under partition
       ``k`` (partition ``k`` at x = 405.60, 1,962.72, 3,519.84 and
       5,076.96 um), and its pins face the block's ``linkK_*`` pins.
   * - east, west
     - no pins

The pin order file lists the 454 signal pins, one a line, with edge, name,
position along the edge in um and layer. The committed file is written from
the third route's final DEF (``make pin-order``); the layouts of releases 1.1
to 1.3 have the same pins, and ``make handoff`` fails on any pin that differs. The local port's 68 pins are centred over the local
merge's region, which the pop-last form widened, so they moved 27.84 um west
from the second route's, in the same order and pitch.

Layers over the block
---------------------

You may route nothing over the block below TopMetal2. The abstract obstructs
every layer from Metal1 to TopMetal1 over the whole outline. On TopMetal2 the
block's own straps are the reticle's power, and no signal may cross the block
on any layer. Route signals around it through the strip.

Supplies
--------

The block has one supply, ``VDD`` (1.20 V nominal), and one ground, ``VSS``.
The SRAMs' array supply is joined to ``VDD`` inside the block. The supply pins
are horizontal TopMetal2 straps across the full width of the block, and these
straps are also part of the reticle's own TopMetal2 power. Join your grid to
them on the same tracks at the block's east and west edges, or feed them from
above with the reticle's bumps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Straps
     - 8 pairs, each line 18.5 um wide, VDD and VSS 5 um apart, pairs at a
       pitch of 144.11 um (the top's grid stage with the spine stage); the
       exact positions are the LEF's ``VDD`` and ``VSS`` pin shapes
   * - South pair
     - a VDD and a VSS line, each 4.67 um wide and 2 um apart, along the
       south edge under the partitions, which feeds the rows there (*Spike
       router plan*, Rows under the partitions). It is new since the first
       pass
   * - Current per rail, workload activity
     - about 40 mA at 1.20 V, typical corner, an estimate (see Power)
   * - TopMetal2 spacing
     - 5 um between lines where one is wider than 5 um and they run side by
       side for more than 50 um (TM2.bR)

The block's static-drop limit is 3% per rail, counted from its TopMetal2 pins
to its cells. It is shared between the levels, because their drops add:
1.5% for the top and 1.5% for a partition. The block therefore takes the whole
3% for itself, and the drop of your grid down to the block's TopMetal2 pins
comes on top. The measured drops are below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Static drop
     - Run
   * - partition
     - 0.06%
     - partition signoff run
   * - top, first pass
     - 2.82% on VDD, 1.96% on VSS
     - first pass signoff run
   * - top, grid rebuilt on the first pass's layout
     - 0.116% on VDD, 0.110% on VSS
     - signoff ``ir`` on that layout alone, not a full flow run
   * - top, third route
     - 0.070% on VDD, 0.074% on VSS
     - top signoff run, third route
   * - top, release 1.0
     - 0.079% on VDD, 0.074% on VSS
     - top signoff run, release 1.0
   * - top, release 1.1
     - 0.057% on VDD, 0.075% on VSS
     - top signoff run, release 1.1
   * - top, release 1.3
     - 0.072% on VDD, 0.057% on VSS
     - top signoff run, release 1.3 (release 1.2 the same)

On release 1.3 the block's own static drop, both levels together, is
0.142% of its 3% (partition 0.070% on VDD, top 0.072% on VDD; signoff's IR
check and own check ``ir-sum``), which leaves the rest to the reticle's
grid. Keep TM2.bR between your straps and the block's as well, at the edges
where they meet and wherever your straps run beside the block's.

Power
-----

The block's power at the typical corner, with the activity of the bench's
sustained workload, is 55.9 mW, about 47 mA on each rail at 1.20 V, on the
release 1.3 final netlists; the top's signoff run reads 56.05 mW. It is an
estimate, because the simulation has no delays, so glitches are not counted.
The figure was made by ``scripts/power_split.py`` (``make power-split``; for
release 1.3 ``make eco-reports``), which runs the workload on the final
netlists of both levels (the bench passes there, 5.000 events per cycle and 8
cycles of latency), takes the activity of every pin (395,079 pins, all
annotated), and weighs every cell of the top and the four partitions in one
OpenSTA session.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level, mW
     - Clock
     - Registers
     - Logic
     - SRAMs
     - Total
   * - top
     - 9.391
     - 7.822
     - 3.777
     - 1.002
     - 21.992
   * - each partition
     - 4.008
     - 2.791 to 2.826
     - 0.812 to 0.855
     - 0.824 to 0.859
     - 8.457 to 8.516
   * - block
     - 25.424
     - 19.062
     - 7.116
     - 4.337
     - 55.940

The clock network takes 45% of the block's power (release 1.1: 55.05 mW,
46%). The first pass, before the spine stage, gave 47.4 mW in the same way,
the second route 55.2 mW and the third route 55.7 mW; the spine stage's
registers and the top's deeper tree account for most of the top's growth from 12.8 mW, and release 1.0's tree,
balanced to the partitions' mean register with the clock-pin buffers, took
0.69 mW less clock power in the top than the third route's (9.108 mW);
release 1.1's takes 9.190 mW and release 1.3's 9.391 mW. Each partition's
own signoff run gives 8.509 mW on the same workload (release 1.1: 8.368 mW).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Frequency
     - Notes
   * - ``clk_router``
     - 118 MHz (8.474 ns)
     - 250 ps setup and 50 ps hold uncertainty allowed for in the block
   * - ``clk_fabric``
     - 50 MHz (20 ns)
     - asynchronous to ``clk_router``, so no phase relation is needed, with
       600 ps setup and 50 ps hold uncertainty allowed for
   * - both, under scan
     - at most 25 MHz (40 ns)
     - in ``shift`` mode only

The router clock reaches the top's registers at a mean of 4.16 ns after its
pin at the slow corner, and the SRAMs 0.91 ns ahead of that mean (second
route, ``reports/6_3_timing_func_slow.rpt``). The Liberty views give the
insertion delay as ``max_clock_tree_path``.

Both resets are asynchronous and active low. Hold each one low for at least
320 ns (16 ``clk_fabric`` cycles) with both clocks running, and drive it
without glitches. The fabric reset needs 213.2 ns to clear a table read in
flight across the crossing, and the router reset 96.9 ns (*Bhujang-ER
interface*, Resets), so 320 ns covers both with margin. No timing relation to
either clock is needed. The router domain leaves reset 4 ``clk_router`` cycles
after ``rst_router_n`` rises (5 at most), and BLOCK_STATUS[0] tells the AHB
side when it has. The AHB slave takes ``rst_fabric_n`` through a synchronizer
and keeps answering the bus in reset: every transfer gets ERROR from the third
``clk_fabric`` edge after ``rst_fabric_n`` falls until the second edge after
it rises (one edge later with synchronizer uncertainty), and ``ahb_hreadyout``
is high except in the first cycle of each ERROR response. You can drive
``rst_fabric_n`` from the fabric's HRESETn if that reset meets the same
minimum. A master that leaves reset with the block gets ERROR for a transfer
whose address phase comes in those first edges, so its first access should
follow at least three ``clk_fabric`` edges after HRESETn rises.

Port budgets
------------

The block assumes that its neighbors leave it the budgets below. Input and
output delays count from the mean clock arrival at the block's registers, and
give the share of the cycle that the outside path may take.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 16 16

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - link ``k``
     - ``linkK_rx_data``, ``linkK_rx_valid``, ``linkK_tx_ready`` in;
       ``linkK_tx_data``, ``linkK_tx_valid``, ``linkK_rx_ready`` out
     - ``clk_router``
     - 3.0 ns
     - 3.0 ns
   * - local
     - ``local_*``
     - ``clk_router``
     - 3.8 ns
     - 3.8 ns
   * - AHB-Lite
     - ``ahb_*``
     - ``clk_fabric``
     - 10.0 ns
     - 10.0 ns

Hold is checked with a minimum delay of 0 ns at every input and output, so an
input may change at the clock edge and an output does not change before it.
The link budgets assume that the PHY abuts the block. Every output of the
link, local and AHB-Lite interfaces comes from a register, and no input
reaches an output in the same cycle. The constraints drive every input with
``sg13g2_buf_4`` and load every output with 5 fF
(``constraints/spike_router.func.sdc``).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Dir
     - Use
   * - ``test_mode``
     - in
     - 1 for the whole scan test and 0 in functional use, held static
   * - ``scan_en``
     - in
     - 1 while the chains shift
   * - ``scan_in[7:0]``
     - in
     - chains 0 to 7, on ``clk_router``
   * - ``scan_in[8]``
     - in
     - chain 8, on ``clk_fabric``
   * - ``scan_out[8:0]``
     - out
     - chain outputs, in the same order

Connect the nine chains to the reticle's test controller, with chain 8 shifted
by ``clk_fabric`` and the others by ``clk_router``, each at up to 25 MHz.
During the test, hold ``test_mode`` high, and hold both resets high while the
chains shift. ``test_mode`` bypasses the router reset's synchronizer and
retiming registers, so that pin then drives its flops directly, and the AHB
slave takes ``rst_fabric_n`` through its synchronizer as in functional use. The SRAMs are disabled while
``scan_en`` is high. The shift-mode budgets are 10 ns at ``scan_in``,
``scan_out`` and ``scan_en`` (``constraints/spike_router.shift.sdc``), counted
from a shift edge of the chain's clock, and for ``scan_en`` from a shift edge
of ``clk_router``. The tester must switch ``scan_en`` at or after a shift edge
of ``clk_router`` and at most 10 ns after it, before the capture edge and after
the last shift edge alike, and the block carries it to every scan flop and
clock gate within the rest of the period. A change timed from ``clk_fabric``'s
edge alone can come before the router registers' edge, which reaches them
about 4 ns later.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Flops
     - Run
   * - 0 to 7
     - 1,565 to 1,570
     - own check ``scan-chains``, first pass
   * - 8
     - 97
     - own check ``scan-chains``, first pass

Chains 0 to 7 run through a segment of the top's router-domain flops and then
through ``u_link0`` to ``u_link3``, with 8 chains of 321 to 322 flops in each
partition. The spine stage adds 215 scan flops above each partition, 860 in
all, to the top's router domain, so chains 0 to 7 grow by about 108 flops each
(an estimate until the routed top is stitched and counted).

Metal fill and density
----------------------

The block's GDS carries fill at both levels, in each level's own top cell:
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 are filled, and GatPoly,
which the cells already bring to about 23%, is not. Fill keeps the kit's
spacing to every drawn shape. It keeps three routing pitches (1.26 to 1.44 um
on Metal1 to Metal5) from the wires of every setup path with less than 0.4 ns
of slack at the slow corner, on their layer and the layers next to it, and
from the clock tree's wires and the event buses on their own layer. The kit's
density rules pass on the block's GDS with the partitions in it, as part of
the signoff DRC (``runs/fill.rst``).

The fill is in the GDS alone, not in the database, so the block's SPEF and
Liberty views hold no fill capacitance, and neither did signoff's timing.
``make fill-timing`` adds the fill to the database as wires tied to ground,
which overstates it, and times every endpoint again. The margin that signoff
keeps covers the loss it finds (``runs/fill_timing.rst``). Your own extraction
of the reticle with fill can therefore read the block's worst paths a few
tens of ps slower than its views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layer
     - Block density
     - Kit's limits
     - Fill keeps from the block's edge
   * - Activ
     - 37.9%
     - 35 to 55%
     - 1.1 um
   * - Metal1 to Metal5
     - 39.9 to 46.2%
     - 35 to 60%
     - 0.42 um
   * - TopMetal1
     - 45.3%
     - 25 to 70%
     - 3 um
   * - TopMetal2
     - 55.2%
     - 25 to 70%
     - 3 um

Keep your own fill at least the kit's fill spacing from the block's edge and
from its TopMetal2 straps, and 5 um from the straps where your fill is wider
than 5 um (TM2.bR). The block's fill never reaches closer to its edge than the
table gives, so fill of yours that keeps the kit's spacing to the edge also
keeps it to the block's fill.

Antennas
--------

Every signal pin of the LEF abstract carries its antenna gate area
(``ANTENNAGATEAREA``) and diffusion area (``ANTENNADIFFAREA``) in um\ :sup:`2`,
on the pin's own layer, Metal4 for every pin. They let your antenna check count
the gates and diffusion inside the block that a wire of the reticle reaches at
the pin.

The gate area of a pin is the sum over the cell inputs on its net inside the
block, and the diffusion area is the sum over the cell outputs and antenna
diodes on that net. Each cell pin counts the largest value that the kit's LEF
gives it over its layers, which is the area that it shows once every layer is
built. Where the top's net reaches a pin of a partition, that pin counts as the
partition's own abstract states it, and the partition's values are made the
same way from its cells. The views stage of each level writes the values from
its final database (``flow/common/antenna_areas.py``). ``make handoff`` then
sums them again from the final DEFs of the top and the partition and from the
text of the cells' LEFs, without the database or that script, and fails on any
pin whose value is missing or differs.

In release 1.1 every port of the block has a buffer of its own in the top, so
no pin reaches a partition directly and each pin shows the cells at the port.
The values below come from the abstract step and the hand-off check run on
copies of release 1.1's final databases. Release 1.3's LEF abstract, read
again pin by pin, gives the same values: 241 inputs, 213 outputs, and the
same areas in each row.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Count
     - Gate area (um\ :sup:`2`)
     - Diffusion area (um\ :sup:`2`)
     - Cell at the pin
   * - ``clk_router``, ``clk_fabric``
     - 2
     - 2.9016
     - 0
     - two ``sg13g2_buf_16``
   * - other inputs
     - 238
     - 0.1092 to 0.3146
     - 0
     - one buffer, or a hold delay cell on 32 pins
   * - ``ahb_htrans[0]``
     - 1
     - 0
     - 0
     - none, the bit is not used
   * - outputs
     - 213
     - 0
     - 0.7086
     - ``sg13g2_buf_1``

The values do not include the block's own wire on the pin's net
(``ANTENNAPARTIALMETALAREA``), and they give no separate area for each layer,
so a gate that the block joins to the pin only through a layer above the pin's
is counted from the pin's layer up. The block's own wiring passes the kit's
antenna rules at both levels by itself (signoff ``antenna``). A check against
the abstract therefore weighs the reticle's wire against the block's gates and
diodes, but not the block's short wire from the pin to its port buffer. Run the
kit's antenna deck on the merged reticle GDS if you need the exact ratio of
each net.

AHB-Lite
--------

The block is a 32-bit AHB-Lite slave that serves single transfers. It uses
``HSEL``, ``HADDR[15:0]``, ``HTRANS``, ``HWRITE``, ``HSIZE``, ``HWDATA`` and
``HREADY``, and drives ``HREADYOUT``, ``HRESP`` and ``HRDATA``. All its ports
carry the prefix ``ahb_``. Your decoder drives ``ahb_hsel`` for the block's
64 KB window and passes the low 16 address bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Handling
   * - ``HBURST``
     - not used and has no port, and bursts are served as single transfers
   * - ``HPROT``
     - not used, no port
   * - ``HMASTLOCK``
     - not used, no port
   * - ``HADDR[31:16]``
     - not used, decoded outside the block
   * - ``HSIZE`` other than word
     - answered with ERROR

Leave the unused signals unconnected at the block. A router-domain transfer
holds ``ahb_hreadyout`` low for several fabric cycles, as the interface
specification describes. The block samples every address phase at which
``ahb_hsel`` and ``ahb_hready`` are high, so drive ``ahb_hready`` from your
bus multiplexor, not from the block's own ``ahb_hreadyout``, when other slaves
share the bus.

Unused ports
------------

Every input of the block must be driven, because the block has a buffer at
each input port and a floating input would leave it undefined.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Connection
   * - a link with no neighbor (a reticle at the wafer edge)
     - Tie ``linkK_rx_valid``, ``linkK_rx_data`` and ``linkK_tx_ready`` low,
       and leave ``linkK_tx_data``, ``linkK_tx_valid`` and
       ``linkK_rx_ready`` open. Keep bit ``k`` of PORT_ENABLE at 0, its reset
       value. Copies routed to it are then dropped and counted in
       DISABLED_DROPS, so your software can see a table that still names it.
   * - no scan test
     - Tie ``test_mode``, ``scan_en`` and ``scan_in[8:0]`` low, and leave
       ``scan_out[8:0]`` open.

A low ``linkK_tx_ready`` is ordinary back pressure. If a port whose ready is
tied low is enabled by mistake, its merge keeps its events and the sources
that send to it stop, which shows the fault at once instead of losing events
unnoticed.

Rebuilding the package
----------------------

You can rebuild the package from a clean checkout with the installed tools:
OpenROAD and OpenROAD-flow-scripts (``$FLOW_HOME``), Yosys, Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 kit in ``$PDK_ROOT`` and the ``signoff``
command. Run::

   make signoff

It builds both levels from RTL to GDS, runs both whole signoff runs and the
project's own checks, and ends with ``make handoff``, which copies the views
into ``build/handoff`` and checks them against the database that the top's
signoff run read. Release 1.0's run took 2 hours 42 minutes with eight
threads, alone on 15 cores: 32 minutes for the partition to its signed-off
database, an hour for the top to its final database, 52 minutes for the top's
signoff run, most of it DRC, and 12 for the own checks and the package.
Release 1.1's took 3 hours 10 minutes beside two other runs. When both levels are already routed
and the top's signoff run has been made, ``make handoff`` alone rebuilds the
package and repeats the check. The package is valid only where that check
passes, which needs a signoff run that gave PASS on the same GDS, and
``build/handoff/MANIFEST`` then names each file with its SHA-256 sum.
