Spike router plan
=================

The Bhujang-ER router (``spike_router``) is built on IHP SG13G2 as four copies
of one hardened partition, ``link_partition`` (``u_link0`` to ``u_link3``),
inside a top level that serves the local port, carries the event buses between
the partitions and holds the AHB-Lite configuration port. It runs at 118 MHz,
holds ten 512x64 SRAMs and about 80,000 placed cells, and fills a 6:1 strip
between the neuron-array macro to the north and the link PHY row to the south.

The ports, registers, event and table formats, merge rules and pipeline stages
are specified in *Bhujang-ER interface* (doc/interface.rst). This plan does not
repeat them. It places the units, fixes the clocking, and derives the sizes and
margins, so that you can see what moves when you change one of them.

Partitioning
------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Instances
     - Contents
   * - ``link_partition``
     - ``u_link0`` to ``u_link3``, one for each link port
     - Receive skid buffer, lookup table of two banks with SEC-DED, the
       defective-reticle map with DEAD_MASK, launch queue, launch register and
       credit counters, the link's output merge with four sorted slots, the
       port registers and counters, and the partition's end of the
       configuration bus.
   * - ``spike_router``
     - the top level
     - Local receive skid, the local lookup table of two banks, launch queue
       and credits, the local merge (slots link0 to link3), PORT_ENABLE, the
       spine registers above each partition (``spine_stage``) and the
       repeaters that feed them, the AHB-Lite slave and its crossing into
       ``clk_router``, and the reset synchronizers and retiming registers.

A partition knows only its own link number, from the strap
``partition_index``, which the top ties. Every event bus, credit pulse and
configuration path between the top and a partition passes one spine register
in the top, placed above the partition that it serves. A path between two
partitions therefore runs from a register in the source to a spine register
above the destination, and from there over a short wire to the destination's
pins.

Pipeline and throughput
-----------------------

The stage table is in the interface specification (Latency and throughput).
The table below places the registers of each edge on the way to a link
output. The local output has no spine register, so its stages from E5 on come
one edge earlier and stand in the top beside the local port.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Registers loaded
     - Place in the partition
   * - E0
     - receive skid buffer, two entries
     - south-east, beside the link pins
   * - E1
     - SRAM address and enable, taken by both banks; map entry
     - lookup channel, at the bank pins
   * - E2
     - 128 capture flops for both banks
     - first rows of the lookup channel, beside the pins
   * - E3
     - corrected entry, with the launch queue behind it
     - east end of the lookup channel
   * - E4
     - launch register, drives ``bus_out``
     - under the ``bus_out`` pins on the north edge
   * - E5
     - spine register of the destination, one set for each source
     - in the top's spine, above the destination's ``bus_in`` pins
   * - E6
     - merge slot entries of the destination
     - north half and above the bank stack
   * - E7
     - output register and its two-entry skid
     - beside the link transmit pins
   * - E8
     - output handshake
     - link pins

Latency
~~~~~~~

Every pair passes the same stages up to the launch at E4. An event bound for
a link passes the spine register above that partition at E5, is inserted into
its slot at E6 and is issued at E8 when its output is free. The local merge's
arrival registers already end the link buses in the top, so an event bound
for local is inserted at E5 and issued at E7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Source to destination
     - Spine register
     - Latency
   * - link to another link
     - yes
     - 8 cycles
   * - local to link
     - yes
     - 8 cycles
   * - link to local
     - no
     - 7 cycles

The requirement allows 9 cycles. Without the spine stage every pair took 7,
which left 2 cycles in reserve, one for a spine stage and one for closure.
The first full pass of the top missed setup by 1.136 ns at slow on the
one-cycle buses between partitions (see Bus), so the spine stage takes the
first reserve cycle and one cycle is left for closure. The four sources of a
link merge all pass a spine register and the four sources of the local merge
pass none, so within each merge every source sees the same number of stages,
and the merge order and wait bound behave as before.

Launch queue
~~~~~~~~~~~~

The launch rule is given in the interface specification (Latency and
throughput). Because the lookup pipeline never stalls, the launch queue must
have room for every lookup already past the skid buffer when a launch is held
back by credits. In a steady stream the three stage registers hold
the three previous lookups and the queue is empty, so 4 places are in use.
Each lookup is counted in 4 consecutive issue decisions, so a limit of ``Q``
allows ``Q / 4`` events per cycle. A queue of 4 gives one event per cycle and
holds every lookup in flight when a launch stops, and a queue of 3 would cap a
port at three events in four cycles.

Credit loop
~~~~~~~~~~~

A credit is out of use from the launch that takes it to the first launch that
can use it again. The credit pulse from a merge passes one register in the
top on its way back, whatever the destination: the spine register above the
source partition, or the local port's credit register. The source's launch
stage then registers ``credit_in`` once more before it adds the pulse to its
count. The event passes a spine register only on its way to a link.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Link destination
     - Local destination
   * - ``t``
     - The source launches and takes one credit of each destination.
     - The source launches and takes one credit of each destination.
   * - ``t + 1``
     - The event is in the spine register above the destination.
     - The event is inserted into its slot, at its head if it is the
       earliest event there.
   * - ``t + 2``
     - The event is inserted into its slot, at its head if it is the
       earliest event there.
     - The merge pops it and loads ``credit_out`` from the same grant.
   * - ``t + 3``
     - The merge pops it and loads ``credit_out`` from the same grant.
     - The register in the top takes the pulse.
   * - ``t + 4``
     - The register in the top takes the pulse.
     - The source's ``credit_in`` register takes the pulse.
   * - ``t + 5``
     - The source's ``credit_in`` register takes the pulse.
     - The source counts the returned credit.
   * - ``t + 6``
     - The source counts the returned credit.
     - The next launch can use it, because a launch uses the count from
       before its own cycle.
   * - ``t + 7``
     - The next launch can use it.
     -

Without the spine stage the loop was 5 cycles for every pair. The spine adds
one cycle on the event's way to a link and one on the credit's way back, so
the loop is 7 cycles to a link and 6 to local. A source sending one event per
cycle to one output needs as many credits in flight as the loop has cycles,
and ``MERGE_DEPTH`` 8 covers the longer loop of 7 with one to spare. Depth
sets how much contention a merge can absorb, not the uncontended rate.

The first plan left out the ``credit_in`` register and gave loops one cycle
shorter (4, then 6 and 5). The testbench's credit-loop case measured the
longer loop on the RTL, and the specification now states it.

With the queue at 4, the credit loop covered, a one-cycle merge choice and a
head that an arriving event can enter directly, each port takes one event per
cycle. The only cycles lost are those in which a configuration access takes the
SRAM.

Memory plan
-----------

The memory release withdraws ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The
technology set-up of the flow removes it from the kit's macro list at build
time, and no netlist or DEF at any level may instantiate it. Each 1,024-entry
table is built from two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks behind the
wrapper ``sram_512x64``, with bank = ``index[9]`` and row = ``index[8:0]``, so
capacity stays at 1,024 x 64 bits. The block holds ten macros: two in each
partition and two in the top.

Both banks are read on every lookup and the bank is selected at E3. The macro
outputs then go straight to capture flops with no logic between, and the bank
multiplexer joins the SEC-DED correction in a stage that has time for it.

The figures below are read from the kit's LEF abstract and from the macro's
slow (1.08 V, 125 °C) and fast (1.32 V, -55 °C) timing views. None of them
rests on a typical view alone.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Value
     - Source
   * - Size
     - 784.48 x 191.34 um, 150,102.4 um\ :sup:`2`
     - LEF, Liberty area
   * - Signal pins
     - 348, on Metal2, all on the lower edge (y = 0) in R0
     - LEF
   * - Supply pins
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` as vertical Metal4 stripes
     - LEF
   * - Obstructions
     - Metal1 and Metal3 over the whole macro, Metal2 and Metal4 in part,
       nothing from Metal5 up
     - LEF
   * - Clock to ``A_DOUT``, slow
     - 6.42 to 6.59 ns (rise, 0.8 fF, clock slew 8 to 595 ps); 6.31 to
       6.73 ns over the whole table
     - slow view
   * - Input hold, slow
     - ``A_ADDR`` 0.85 ns and ``A_DIN`` 1.05 ns at 8 ps slews; 0.92 and
       1.06 ns at 107 ps clock and 29 ps data slew
     - slow view
   * - ``A_MEN`` setup, slow
     - 0.32 ns rising, 0.46 ns falling, at 8 ps slews
     - slow view
   * - Input hold, fast
     - ``A_ADDR`` 0.34 ns, ``A_DIN`` 0.41 ns at 8 ps slews
     - fast view
   * - Clock to ``A_DOUT``, fast
     - 2.35 to 2.48 ns
     - fast view

Read path
~~~~~~~~~

The read path runs from the macro's clock pin to the E2 capture flop. Signoff
times it at the slow corner with 250 ps of setup uncertainty and a 5% late
derate on the macro. The capture flop is the scan flop ``sg13g2_sdfrbpq_1``,
whose setup in the kit's slow view is 0.32 to 0.34 ns at 19 ps slews and
about 0.35 ns at the macro's 56 ps output slew.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Clock period
     - 8.474
   * - Setup uncertainty
     - -0.250
   * - Clock to ``A_DOUT``, 6.59 x 1.05
     - -6.920
   * - Capture flop setup
     - -0.350
   * - Left for the wire from pin to flop, macro and flops clocked alike
     - 0.954
   * - Left with the macro clocked 1.0 ns early
     - 1.954

About 1.0 ns is too little for anything but a short wire, so the capture flops
stand in the first rows at the pins and no gate sits in between.

Input hold and useful skew
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that drive ``A_ADDR``, ``A_DIN`` and the enables are scan flops.
In the kit's slow view their clock to output is 0.39 to 0.47 ns at a 23 fF
load for clock slews of 19 to 174 ps, about 0.45 ns, and 0.37 to 0.45 ns with
the 5% early derate. Against the macro's hold of 0.85 to 1.07 ns and 50 ps of
hold uncertainty, about 140 inputs on each macro would miss hold at the slow
corner by 0.45 to 0.75 ns (0.37 - 1.07 - 0.05 at worst, 0.45 - 0.85 - 0.05 at
best).

Every macro is therefore clocked about 1.0 ns ahead of the flops around it, by
planned useful skew. At the slow corner this turns the hold slack into +0.25
to +0.55 ns before the derate on the clock paths, and it adds the same 1.0 ns
to the read path. The early clock is made of cell delay, so it shrinks at the
fast corner roughly as the cells do. The scan flop's clock to output is
0.435 ns at slow and 0.197 ns at fast, a ratio of 2.2, so the skew is about
0.45 ns at fast, and fast hold keeps about 0.15 ns
(0.16 + 0.45 - 0.41 - 0.05). The fast figure is an estimate until the tree is
built.

The address side pays for the skew. From the address register to the macro
there are 8.474 - 1.0 - 0.25 = 7.22 ns, less 0.46 ns of ``A_MEN`` setup and
0.49 ns of derated clock to output, which leaves about 6.3 ns for the address
select and the wire. Those are expected to take about 1 ns, so about 5 ns is
spare.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Reaches
   * - ``clk_router``
     - 8.474 ns (118 MHz)
     - 250 ps, 50 ps
     - the top and every partition
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - 600 ps, 50 ps
     - the top's AHB-Lite side only
   * - both, in ``shift``
     - 40 ns (25 MHz)
     - as in ``func``
     - every scan chain

``clk_fabric`` is asynchronous to ``clk_router``. Router-domain accesses cross
by the four-phase request and acknowledge that the interface specification
describes, through ``synchronizer``. The held address, data and write
registers and the read-data register are qualified by the handshake. Each path
from them into the other domain, and each path into a synchronizer's first
stage, gets ``set_max_delay -ignore_clock_latency`` of one ``clk_router``
period (8.474 ns) with ``set_false_path -hold``. The bound is one period
because the other side does not sample the held values until two of its own
edges after the request or acknowledge has reached its first stage.

Reset path
~~~~~~~~~~

``rst_router_n`` passes through a two-stage ``reset_synchronizer`` in the top
and then one ``reset_retime`` register in the top, which drives every
partition's ``rst_router_n``. Each partition retimes it once more where it
enters its flops. The top's own router-domain flops, the spine registers
among them, take their reset from a second retiming register of the top, so
they too see it one register after the partitions' feed. After the pin rises the two synchronizer stages load 1 at
the first and second edges, the top's register at the third and the
partitions' registers at the fourth, so every part of the router domain leaves
reset together, 4 cycles after the pin rises (5 when the rise misses the first
edge). ``rst_fabric_n`` has its own two-stage synchronizer and releases the
fabric side 2 to 3 ``clk_fabric`` cycles after it rises.

The retiming registers are plain registers, so they also make the assertion
synchronous. The registers that drive SRAM inputs are cleared synchronously
from the retimed reset. An asynchronous clear could change the address or data
within the macro's hold window just after its clock edge and corrupt a table,
whereas a synchronous clear is a timed path that signoff checks for setup and
hold like any other. The tables are not cleared by any reset.

Each synchronizer and retiming register has a ``test_mode`` bypass at the point
where its reset enters the flops it clears, in the top and in every partition.
With ``test_mode`` high the reset pin drives those flops directly, so shifting
a 0 through a retiming register resets nothing.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low until no stale request or acknowledge can cross after
it ends. Each reset is derived alone below, with ``clk_router`` at 8.474 ns
and ``clk_fabric`` at 20 ns. A synchronizer is counted as one period for the
phase of its input and one for each of its two stages.

A router reset must last until the AHB slave has seen the router domain in
reset and dropped its request, so that no access is repeated after the reset.
The spine registers take the top's retimed reset in the same cycle as the
partitions, so an access in flight is cleared at both ends of the
configuration bus together, and its length does not count.

A fabric reset drops the request at once, but the router side may already
have taken it. The reset must then last until that access has finished and
its acknowledge is low again at the slave, so that a transfer in the first
cycle after the reset does not take that acknowledge as its own. The longest
access is a table read in a partition. It takes 8 ``clk_router`` cycles: the
top's request register, the spine register, the partition's request
register, the SRAM edge, the capture, ``cfg_ack`` with ``cfg_rdata``, the
spine register on the way back and the top's read-data register. The request
falls while the access runs, so the acknowledge falls one cycle after it
rises.

.. list-table::
   :header-rows: 1
   :widths: 12 56 16 16

   * - Reset
     - Part
     - Cycles
     - ns
   * - router
     - retiming registers, until the router domain is in reset
     - 2 router
     - 16.9
   * - router
     - router state through the slave's synchronizer
     - 3 fabric
     - 60.0
   * - router
     - the slave ends the transfer and drops its request
     - 1 fabric
     - 20.0
   * - router
     - total
     -
     - 96.9
   * - fabric
     - reset through the slave's synchronizer, request falls
     - 3 fabric
     - 60.0
   * - fabric
     - request in the second stage of the router's synchronizer
     - 1 router
     - 8.5
   * - fabric
     - access started on the configuration bus
     - 1 router
     - 8.5
   * - fabric
     - partition table read, through both spine registers
     - 8 router
     - 67.8
   * - fabric
     - acknowledge falls
     - 1 router
     - 8.5
   * - fabric
     - acknowledge through the slave's synchronizer
     - 3 fabric
     - 60.0
   * - fabric
     - total
     -
     - 213.2

The specified minimum stays at 16 ``clk_fabric`` cycles (320 ns) for both
resets, with both clocks running. It covers the longer sum, the fabric
reset's 213.2 ns, with 106.8 ns to spare, and the synchronizers that release
each reset add to that margin. The spine stage adds two router cycles to the
fabric reset's sum. After a fabric reset the slave raises its first request
only once its synchronized acknowledge is low, so an acknowledge that is
still high when the reset ends delays the first transfer instead of ending
it.

Modes, scan and clock gating
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and notes
   * - ``func``
     - 0
     - 0
     - ``clk_router`` 8.474 ns, ``clk_fabric`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both clocks 40 ns, SRAMs disabled, both resets held high

Every flop is a scan flop. Each partition has eight chains of equal length on
``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain ends in a lockup latch
(``sg13g2_dllrq_1`` with ``RESET_B`` tied high), which gives half a shift
cycle of hold margin where the chain leaves the partition for a clock tree
with another insertion delay. The block has nine chains. Chain ``k`` (0 to 7)
runs through segment ``k`` of the top's router-domain flops and then through
chain ``k`` of ``u_link0`` to ``u_link3``. Chain 8 holds the fabric domain
alone, so no chain crosses a clock domain. No chain ends on a synchronizer's
first stage.

The chain lengths below are estimates. A partition holds about 3,500 flops
(see Partition outline). The top's router domain holds about 3,200, which is
the local path of a partition without its map plus the router side of the
crossing, and its fabric domain about 100. The stitched netlist replaces these
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - Flops, estimate
     - One load at 40 ns
   * - partition chain
     - about 440 (3,500 / 8)
     - 17.6 us
   * - block chain 0 to 7
     - about 2,160 (400 + 4 x 440)
     - 86.4 us
   * - block chain 8
     - about 100
     - 4.0 us

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the
test enable (``SCE``) on ``scan_en`` so that every gated register shifts. The
kit's Liberty marks this cell dont_use and dont_touch, so synthesis never
infers it and it enters the netlist only through ``clock_gate``. Gates serve
the merge slot entries, the map, the launch queue and the configuration
registers, one gate for each group of registers that loads together. Release
1.4 adds a gate to every ungated group of eight or more flops that holds in
most cycles of the sustained workload (``runs/power_release_1_3.rst``): the
receive skid's head and spare, the launch credits, the output stage's output
and skid registers and the slots' valid flags, the spine's request, answer
and slot data, and the AHB address, write data and read data. Each enable is
the group's own load condition. A gate whose registers load a value in reset
stays open while reset is asserted, as the configuration registers' do, so
that a reset that starts low still loads them. The enables of the skid and
output stage gates come from ``link_rx_valid`` and ``link_tx_ready``, and the
spine's slot gates from the partitions' ``bus_out_valid``, so those inputs now
reach a gate's enable as well as a register.

Floorplan
---------

The block outline was planned at about 6,580 x 1,100 um. The width is four
partitions of 1,615 um, three channels of 20 um and 30 um at each end,
6,580 um. The height is 780 um of partition, 290 um of spine and 30 um along
the south edge for the link port buffers, 1,100 um, which gives an aspect of
5.98. The outline frozen at RTL freeze is 7,020 x 1,170 um, with a taller
spine (see Floorplan as placed).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Place
   * - partitions
     - a row along the south edge, ``u_link0`` at the west, 1,615 x 780 um
       each, 20 um channels between them
   * - spine
     - the full width along the north edge, 290 um tall
   * - top's SRAMs
     - side by side at the centre of the north edge, R0 with pins facing
       south, 2 x 784.48 = 1,569 um wide, leaving 98.7 um of spine beneath
   * - top's logic
     - beneath and beside its SRAMs, the local merge and local port stages
       west of them, the local lookup at their pins, AHB, crossing and
       configuration registers east of them
   * - spine registers
     - one region in the spine above each partition, over its ``bus_in``,
       ``credit_in`` and ``cfg_*`` pins

Floorplan as placed
~~~~~~~~~~~~~~~~~~~

At ``MERGE_DEPTH`` 8, with the clock gates held open during reset, the
partition came out at 1,536.96 x 780 um (51.8% starting utilization).

The planned spine of 290 um left about 100 um of bus tracks beneath the top's
SRAMs, and every east-west wire across their 1,589 um span runs in that band
or on Metal5 over the SRAMs. After the clock tree the top's global route
overflowed along the whole span (1,128 gcell edges after ten rounds, 377
after fifty, with detours that cost 7 ns). Trial floorplans judged at global
route after the clock tree gave 79 gcell edges of overflow with a band of
140 um and 2 with 170 um, and a band of 100 um with the logic kept out of its
middle gave 334 at the trial route after placement (these trial runs are in
``runs/spike_router/global_route.rst``). The band is therefore 170 um, the
spine 371.1 um and the block 1,170 um tall, and the width stays at six times
the height, 7,020 um. The top's floorplan script places the parts by query
from the partition's LEF and the SRAM's LEF. The figures are those of the top's
floorplan stage (``build/spike_router/logs/2_1_floorplan.log``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - As placed
   * - outline
     - 7,020 x 1,170 um (6:1), core inset by two rows
   * - partitions
     - R0 at x = 405.60, 1,962.72, 3,519.84 and 5,076.96 um, y = 18.90 um
   * - channels
     - 20.16 um, with 405.60 and 406.08 um at the ends
   * - south gap
     - 18.90 um, two rows for the link port buffers
   * - spine
     - 371.10 um tall
   * - top's SRAMs
     - R0 (pins south) at (2,715.36, 969.12) and (3,519.84, 969.12), 20 um
       apart, 170.22 um of spine beneath them
   * - ``scan_out[0:7]``
     - on the north edge above ``u_link3``, where the router chains end,
       rather than at the west end

Regions
~~~~~~~

The top's logic is placed by regions that follow the data flow. Global
placement runs with each group fenced in its region, and the regions are
released before legalization, so that repair, clock and hold buffers can sit
beside the cells that they serve. Synthesis names only registers and gates,
so each unnamed cell joins the group that most of its grouped neighbours
belong to. Each region holds its group at half the placement density or less.
The figures are those of the flow's ``3_1_global_place`` stage at commit
63cdd28 (``reports/3_1_regions.txt``).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Region
     - Place
     - Group
   * - local
     - west of the top's SRAMs, from the spine registers to the north edge,
       1,158 x 324 um, under the local port pins, which are centred over it
     - local merge with its arrival registers and output stage, local skid
   * - lookup
     - along the SRAMs' pins, under both SRAMs
     - local lookup: address, capture flops, SEC-DED, launch
   * - config
     - east of the SRAMs, 200 um wide, under the AHB pins
     - AHB slave, crossing, configuration bus
   * - spine0 to spine3
     - eight rows directly above each partition's north pins
     - that partition's spine stage

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 1171492 (clock gates open during reset), and the
outline of each level with it. A change asked for as an ECO on the signed-off
design is a patch in ``eco/`` on a copy, with its own sign-off configuration.
A closure change, whose reason is a report, a review finding or a failing test,
goes into ``rtl/`` itself and is listed below with its reason and the run that
called for it. The outlines stay frozen through both kinds.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - Change
     - Reason and run
   * - 068f1a9, 9fe7f64
     - Spine stage in the top (``rtl/spine_stage.sv``): every bus, credit
       return and configuration path between the top and a partition is
       registered once, above that partition. The port enables pass one
       register for all five ports.
     - The top's first whole signoff run missed setup by 1.136 ns at slow on
       the partition-to-partition buses and the configuration writes into the
       far partitions (finding P17, ``runs/spike_router/signoff.rst``). The
       partition is unchanged.
   * - c562b7c
     - Spine data, configuration write, address, data and read-data
       registers without reset; only the valid, credit, request and
       acknowledge bits keep it, as at the source's launch register.
     - The reset recovery check from the top's retiming register to the
       spine registers 6 mm away missed by 0.72 ns at global route, through a
       chain of fanout buffers to 860 reset pins
       (``runs/spike_router/global_route_spine.rst``).
   * - c5efd27
     - Merge slot (``rtl/merge_slot.sv``), parameter ``POP_LAST``, set in
       the top's local merge only: the arrival is sorted into a copy of the
       held entries one entry longer than the slot, and a pop selects that
       copy shifted by one, so that the pop decision drives one 2:1
       multiplexer per bit; the store gate opens on an arrival or an occupied
       entry 0, both registers, instead of on the pop decision. The slot's
       function is unchanged: the old and the new form ran side by side for
       2,000,000 random cycles with every entry compared, without a
       difference (``tests/merge_slot_compare``). The partitions keep the
       old form, and their synthesized netlist is byte for byte the one
       before the change.
     - The top's second route missed setup by 0.471 ns at slow in the local
       merge: slot 1's store gate enable through the pop decision, then the
       held entries at -0.16 to -0.36 ns on the loop from the held entries
       through the merge choice and pop back into them (finding P24,
       ``runs/spike_router/route_sizing.rst``). The new form took global
       route after repair from -0.907 ns (TNS -427 ns) to -0.353 ns
       (TNS -3.5 ns) on the same flow in a trial, and the third route,
       with the scan hops' setup left to the shift mode, passed the top's
       whole signoff run (``runs/spike_router/route_merge.rst``).
       In the partitions it would cost about a thousand cells, and the
       partition's outline follows its cell area (finding P28), so they keep
       the smaller form.

The frozen outlines are locked limits (``die_area_um2`` at each level).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Die (um)
     - Derived from
   * - ``link_partition``
     - 1,536.96 x 780.00
     - Height held by the strip. Core 1,526.40 x 763.56 um inside two rows of
       margin: 304,017 um\ :sup:`2` of standard cells (every flop at the scan
       flop's area) and 300,205 um\ :sup:`2` of two banks over the core give
       51.8%, the 52% start rounded to the site grid (partition floorplan
       stage).
   * - ``spike_router``
     - 7,020.00 x 1,170.00
     - Height: 18.90 um of south gap, 780 um of partition and a spine of the
       SRAMs (191.34 um) over a 170 um bus band, rounded up. Width: six times
       the height. Four partitions of 1,536.96 um and three channels of
       20.16 um (at most 30 um) make 6,208.32 um, which leaves 405.60 and
       406.08 um at the ends.

Partition interior
~~~~~~~~~~~~~~~~~~

The two banks are stacked at the south-west corner. Bank 0 is mirrored (MX)
with its pins up, and bank 1 is in R0 above it with its pins down, so both
face one lookup channel of 80 to 100 um that opens to the east. The stack is
784.48 um wide and 2 x 191.34 + 80 to 100 = 462.7 to 482.7 um tall. That
leaves an 830.5 um wide strip east of it over the full height and 297 to
317 um above it.

The channel holds the SRAM input registers, the capture flops and the SEC-DED
logic, about 1,500 cells. Of those, 204 are flops (12,955 um\ :sup:`2`) and the
rest take about 13,740 um\ :sup:`2` at the average cell area derived below,
26,700 um\ :sup:`2` in all. In a channel of 62,760 to 78,450 um\ :sup:`2` that
is 34% to 43%, which leaves room for pin access along both banks' 348 pins.

The link pins are on the south edge east of the stack, so the receive and
transmit stages sit at the south-east. The merge slots fill the north half and
the area above the stack, and the merge choice and output stage sit near the
transmit pins.

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows from 52% starting utilization, counted as standard cells
and macros over the core. Every flop is counted at the area of the scan flop
``sg13g2_sdfrbpq_1``, 63.504 um\ :sup:`2` in the kit's typical Liberty. The
flop count is an estimate from the register widths that the interface
specification gives, at ``MERGE_DEPTH`` 16.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Flops
   * - merge slot entries, 4 x 16 x 32
     - 2,048
   * - slot valid bits and wait counts, 4 x (16 + 8)
     - 96
   * - receive skid and output skid, 2 x 2 x 33
     - 132
   * - SRAM input registers (address 9, data 64, enables 3)
     - 76
   * - E1 to E3 (event, map entry, 128 capture flops, corrected entry)
     - 308
   * - launch queue, 4 x 50
     - 200
   * - launch register and credit counters, 37 + 4 x 5
     - 57
   * - map, 64 x 6
     - 384
   * - port registers and counters
     - 125
   * - configuration interface and reset retiming
     - 71
   * - Total
     - about 3,500

The other 12,500 cells are gates. The kit's typical Liberty gives
``sg13g2_inv_1`` 5.44, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1`` 7.26,
``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1`` 9.07, ``sg13g2_xor2_1``
14.52 and ``sg13g2_mux2_1`` 18.14 um\ :sup:`2`. About three tenths of the
gates are shift multiplexers and comparator XORs (about 16.5 um\ :sup:`2` on
average) and the rest are simple gates (about 8.0 um\ :sup:`2`), which gives
an average of about 10.6 um\ :sup:`2` a gate. That average is an assumption
until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - um\ :sup:`2`
   * - 3,500 flops x 63.504
     - 222,264
   * - 12,500 gates x 10.6
     - 132,500
   * - 2 SRAMs x 150,102.4
     - 300,205
   * - Cells and macros
     - 654,969
   * - Core at 52%, 654,969 / 0.52
     - 1,259,556
   * - Height at 1,615 um width
     - 779.9 um

Each 1 um\ :sup:`2` on the average gate adds 12,500 um\ :sup:`2` of cells,
24,000 um\ :sup:`2` of core at 52% and about 15 um of partition height. The
first synthesis replaces the flop count and the average, and the outline is
derived again from them before RTL freeze. The clock tree and timing repair add
area after placement, and the remaining 48% must hold it.

Spine
~~~~~

About 390 long nets run along the spine: 160 bus data bits and 20 bus valids
from the launch registers, 20 credit pulses from the merges, 49 configuration
requests and broadcast bits, 132 configuration acknowledges and read data, the
five port enables, and a few resets and scan lines. The spine stage does not
change that count, but every long net now ends at a spine register instead of
a partition pin. An event bus runs from its launch register to the spine
registers above its three destination partitions and to the local merge's
arrival registers, and a credit pulse runs from its merge to the spine
register above its source.

The spine registers of one partition come to 215 flops after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Flops
   * - events, 4 sources x (32 data bits and the valid bit)
     - 132
   * - credit pulses returned to the partition's launch stage
     - 4
   * - configuration request, write, address and write data
     - 46
   * - configuration acknowledge and read data
     - 33
   * - Total
     - 215

Each source's data bits load only with that source's valid bit, which keeps
synthesis from merging the copies of one bus that the four partitions' stages
hold. The port enables are registered once for all five ports, and the local
merge's credits once in the top, 9 flops in all. About 860 short nets then
run from the spine registers down to the partitions' north pins, each about
as long as the distance from the register region to the pin beneath it.

About 310 of the long nets cross the middle of the block, where the top's
SRAMs stand. The first estimate counted 690 Metal5 tracks over a 290 um spine
at the 0.42 um pitch and 234 Metal3 tracks in the 98.7 um beneath the SRAMs,
about a third full. That count did not show the congestion of the band beneath
the SRAMs, which is now 170 um tall (see Floorplan as placed).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Block edge
     - Pins
   * - north, west of the top's SRAMs
     - ``local_rx_*``, ``local_tx_*``
   * - north, beside the SRAMs
     - ``clk_router``, ``rst_router_n``, so that the clock root is central and
       no trunk is longer than half the strip
   * - north, east of the SRAMs
     - ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
   * - north, at the west end
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - south, under partition ``k``
     - ``linkK_rx_*``, ``linkK_tx_*``, each under that partition's own link
       pins
   * - east and west
     - none

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Partition edge
     - Pins
   * - south, east of the bank stack
     - ``link_rx_*``, ``link_tx_*``
   * - north, above the slots they feed
     - ``bus_in_data``, ``bus_in_valid``, ``credit_out``
   * - north, above the launch stage
     - ``bus_out_data``, ``bus_out_valid``, ``credit_in``
   * - north
     - ``cfg_*``, ``port_enable``, ``partition_index``, ``clk_router``,
       ``rst_router_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

The north edge of a partition carries about 285 pins over 1,615 um and the
south edge 68 over the 830 um east of the stack.

Layers and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Signals
     - Grid
   * - partition
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and
       TopMetal1 straps that are also the supply pins
   * - top
     - Metal1 to TopMetal1
     - Metal1 rails, TopMetal1 straps, Metal5 straps across its SRAMs'
       Metal4 supply pins, TopMetal2 straps that carry the reticle's power
       and are the top's power sources, and a TopMetal2 pair along the south
       gap that feeds the rows under the partitions

The buses run east to west on Metal5, and on Metal3 only beside and below the
top's SRAMs, because the macro LEF blocks Metal1 and Metal3 over the whole
macro. The top joins each partition from TopMetal2 down to its TopMetal1 pins.
TopMetal2 carries no signal.

The grid meets the DC current limits of the technology LEF. TopMetal2 lines
keep 5 um apart wherever one of them is wider than 5 um and they run side by
side for more than 50 um (TM2.bR). The kit's deck runs that rule only among
its recommended rules, and the project keeps and measures it anyway. The
static drop limit of 3% per rail is split between the levels, because their
drops add: 1.5% for the top, from its TopMetal2 sources to the partitions'
TopMetal1 pins and its own cells, and 1.5% for a partition, from its pins to
its cells.

Rows under the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

The two rows between the core's south edge and the partitions (y = 7.56 to
15.12 um, with the partitions' lower edge at 18.90 um) keep their cells,
because the link ports' hold cells can be placed nowhere else. The nets from
a partition's south pins to the block's south pins cross only these rows, and
the next free rows are in the channels, up to 800 um away. The rows
therefore get a feed of their own from the top's upper layers.

A TopMetal2 pair runs the whole width of the block in the 11.34 um between
the core edge and the partitions, VDD below and VSS above. Each line is
4.67 um wide and the two are 2 um apart. Neither line is wider than 5 um, so
TM2.bR does not apply between them, and the nearest wide strap is 39.7 um
away. Every TopMetal1 strap position, 129.76 um apart, reaches down to the
pair and joins the rails through a via stack.

The feed pitch is set by the VDD rail between the two rows, which carries the
current of both. Midway between two feeds at pitch ``p`` its drop is
j r p\ :sup:`2` / 8 + j R p, with the terms below. The derivation is an
estimate, because it takes the top's current density as twice its own power at
the slow corner over its cell area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Value
   * - current density, estimate
     - 0.115 uA/um\ :sup:`2`
   * - current into the rail, two rows
     - 0.871 uA per um (``j``)
   * - rail, 0.44 um of Metal1 at 0.135 ohm a square
     - 0.307 ohm/um (``r``)
   * - one feed, 16 cuts on each of Via1 to Via4 at 20 ohm and 7 TopVia1
       cuts at 4 ohm
     - 5.57 ohm (``R``)
   * - allowed drop, 0.3% of 1.08 V, as for the other rails
     - 3.24 mV
   * - largest feed pitch
     - 247 um
   * - drop at the TopMetal1 pitch of 129.76 um, estimate
     - 0.11%

The TopMetal1 pitch therefore meets the limit with room. Fed only at the
block's two ends, each line of the pair would carry 3.0 mA against its DC
limit of 74.7 mA.

The first grid did not feed these rows from the channel straps at all. Its
TopMetal1 keep-out under the partitions stopped every strap at the lowest
TopMetal2 strap, so the rails in the gap were fed only at the block's two
ends, and the drop rose linearly to 33.9 mV near x = 3,000 um. A signoff ir
run on the previous routed layout, with only the grid rebuilt by the new
script, gave the figures below. It is not a full flow run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - First grid
     - Gap pair
   * - VDD
     - 2.82%
     - 0.116% (1.40 mV)
   * - VSS
     - 1.96%
     - 0.110% (1.32 mV)

With the pair, the worst point moves to the spine's north edge beside bank 0.
With the partition's 0.058% the sum is 0.175%, against the limit of 3%.

Timing budgets
--------------

Bus
~~~

A bus path runs from the launch register in the source partition to the
spine register above the destination partition. A credit path runs from the
merge's ``credit_out`` register to the spine register above the source, and a
configuration path from the top's configuration registers to the spine
register above the partition and back. The long wire is therefore the one
from the launch register to the spine register. The spine register stands
over the destination's pins, and the wire from it down to a pin is short.

The west edge of ``u_link0`` (x = 405.60 um) and the east edge of ``u_link3``
(x = 6,613.92 um) are 6,208 um apart, and the climb from the partitions'
north pins into the spine adds to that, so a long bus is about 6.5 mm at most.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - ns
   * - Clock period
     - 8.474
   * - Setup uncertainty
     - -0.250
   * - Inside the source partition, clock pin to ``bus_out`` pin
     - -1.720
   * - Left in the top
     - 6.504
   * - Spine flop setup at slow, about
     - -0.350
   * - Left for up to 6.5 mm of repeated wire
     - 6.154

A long bus may thus take about 0.95 ns a mm of repeated wire.

Repeated bus wire
~~~~~~~~~~~~~~~~~

The repeater segment for the buses and credits comes from the previous routed
top's extraction of the spine, coupling included, not from the platform's
layer averages. Long signal nets (500 um or more) that run at least 80% on one
layer inside the spine were measured. The extraction holds wire capacitance
only, without pin loads, so each net's wire on other layers was taken out at
those layers' figures, and the median per um was taken. Resistance was summed
from the SPEF and checked by a fit over all signal nets (0.434 to 0.440 ohm a
um, 20 ohm a via cut).

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 20 30

   * - Layer
     - Nets
     - C a um, nominal
     - R a um
     - Platform C, R
   * - Metal5
     - 423
     - 0.226 fF
     - 0.441 ohm
     - 0.0857 fF, 0.684 ohm
   * - Metal3
     - 301
     - 0.203 fF
     - 0.441 ohm
     - 0.183 fF, 1.543 ohm

In the spine, Metal5 carries 2.6 times the platform's capacitance, two thirds
of it coupling to neighbouring bus wires. Metal2 to Metal5 have the same
thickness, so extraction gives them the same resistance, and a repeated
Metal5 line is about 11% slower a mm than Metal3 there. The buses still go on
Metal5, because it is the one layer with free tracks over the top's SRAMs. Each
via cut adds 20 ohm.

The table gives estimates from Elmore delay and the kit's slow Liberty, at
1.12 times the nominal capacitance, with each segment chosen for least delay.
The same method with the platform's values gives 0.32, 0.23 and 0.19 ns a mm
on Metal5 for the three buffers, close to the first plan's figures.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 18 24

   * - Repeater
     - Layer
     - Segment
     - ns a mm
     - 6.5 mm
   * - ``sg13g2_buf_4``
     - Metal5
     - 1,940 um
     - 0.63
     - 4.1 ns
   * - ``sg13g2_buf_8``
     - Metal5
     - 1,520 um
     - 0.41
     - 2.7 ns
   * - ``sg13g2_buf_16``
     - Metal5
     - 1,220 um
     - 0.33
     - 2.1 ns
   * - ``sg13g2_buf_16``
     - Metal3
     - 1,280 um
     - 0.29
     - 1.9 ns

The flow's repair uses a maximum wire length of 1,200 um
(``REPEATER_SPACING``). This is within 2% of the least delay for the two larger
buffers, and it keeps the slew at a repeater input under 0.6 ns even with
``sg13g2_buf_4``. A 6.5 mm line then takes about 2.1 to 2.7 ns, well inside
the 6.15 ns above. Global route's estimate takes a table fitted over every
signal net of the routed top, with 22.4 ohm for each via
(``flow/spike_router/wire_rc.tcl``, ``runs/spike_router/estimate_calibration.rst``),
since the band's long coupled nets read the other nets pessimistic.

The first plan ran each bus from launch register to slot entry within one
cycle, with 2.28 ns of spine wire between the partitions' budgets, from a
platform-RC estimate of about 0.2 ns a mm. On the routed top that missed setup
by 1.136 ns at slow, the worst on the bus from ``u_link2`` to ``u_link0``,
which is why the spine stage was added.

Partition ports
~~~~~~~~~~~~~~~

The partition was signed off with the budgets below, and the spine stage
keeps them. The uncertainty is taken once, in the source's share.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Ports
     - Budget
     - Derivation
   * - ``bus_out_data``, ``bus_out_valid``, ``credit_out``, ``cfg_ack``,
       ``cfg_rdata``
     - output delay 6.5 ns
     - 8.474 - 6.5 - 0.25 = 1.72 ns inside the source partition, from clock
       pin to output pin. The top has the other 6.5 ns for the wire to the
       spine register and its setup (see Bus).
   * - ``bus_in_data``, ``bus_in_valid``, ``credit_in``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input delay 4.0 ns
     - driven by the spine register above the pin, a clock to output and a
       short wire, well inside 4.0 ns. 8.474 - 0.25 - 4.0 = 4.22 ns are left
       inside the destination.
   * - ``port_enable``, ``rst_router_n``, ``partition_index``
     - input delay 4.0 ns
     - the enable register for all ports and the top's reset retiming
       register, with the wire to each partition in 4.0 ns. The index is
       tied.
   * - ``link_rx_data``, ``link_rx_valid``, ``link_tx_ready`` in;
       ``link_tx_data``, ``link_tx_valid``, ``link_rx_ready`` out
     - input and output delay 3.5 ns
     - the link's 3.0 ns outside the block plus 0.5 ns for the top's port
       buffer and the 30 um wire, leaving 4.72 ns inside

The destination keeps 4.22 ns because ``bus_in`` feeds the insertion logic
directly: the comparison with every entry, the choice of position, and the
shift multiplexers. Every partition output comes from a register and every
input goes to registers, so no path crosses a partition from input to output.

The partition was signed off for hold with a minimum input delay of 0 at
these pins. Its SRAMs are clocked about 1 ns early, so its flops take the
clock later than its pin. A spine register beside the ``bus_in`` pins
launches at the fast corner about 0.3 ns after its edge, so hold is met only
if the top's tree does not clock the spine registers later than the
partition's pin by more than that. The top's tree therefore balances the
spine registers against the partition's clock latency in its view, and the
flat timing run checks hold across the boundary at fast and slow.

Block ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside
     - Inside
   * - ``linkK_*``
     - 3.0 ns
     - into and out of registers only, 8.474 - 3.0 - 0.25 = 5.22 ns
   * - ``local_*``
     - 3.8 ns
     - 8.474 - 3.8 - 0.25 = 4.42 ns
   * - ``ahb_*``
     - 10.0 ns
     - 20 - 10 - 0.6 = 9.4 ns, every AHB output registered

In ``shift`` both clocks run at 40 ns. The scan ports get their own delays in
the shift constraints, and the lockup latches give each hop between partitions
half a shift cycle of hold margin. ``scan_en`` is timed from the router clock's
shift edge alone, since the router registers take their edge about 4 ns after
the fabric registers (finding P40).

The implementation flow leaves ``scan_en`` and ``test_mode`` free, so that the
shift paths get hold repair. The functional constraints then also see the
reset bypass from ``rst_router_n``, a path that carries data only in test mode,
and the flow bounds it at its shift-mode figure of 40 ns rather than at the
functional period. Sign-off never sees that bound, because its functional mode
holds both inputs at 0. The hops from one partition's scan output to the next
one's scan input carry data only in shift: each partition scan input reaches
only the scan data pins of scan flops under ``scan_en`` (own check
``scan-inputs``). The scan flops' setup checks at their scan data pin hold
whatever ``scan_en`` is, so without an exception the functional mode would time
the hops at the half cycle that the lockup latch leaves them (finding P25); the
functional constraints therefore remove the hops' setup check
(``set_false_path -setup -through`` the partitions' scan inputs), and the shift
mode times them at 40 ns. Both modes keep their hold checks. A partition's
scan output comes from a weak cell inside, 2.73 ns after the falling edge at
1 fF in the slow view and 3.42 ns at the 97 fF of a hop's first wire segment,
so the routed repair puts a buffer beside any partition output pin whose
path misses setup, which leaves the partition only the pin's own load; on
the third route no output needed one.

Both levels count their port budgets from the mean clock arrival of their
registers, and the budgets above assume that the top's registers and the
partitions' share one mean. The partitions' views give the insertion to the
latest register inside, 0.63 ns (slow) and 0.31 ns (fast) after the
partition's mean, so a tree balanced to the views clocks the top's registers
that much late against the partitions, and flat timing, which takes the mean
of all registers, counts the block's ports from an earlier edge than the top's
signoff does (finding P27). The clock tree stage therefore balances the
top's registers to the insertion of the partition's mean register, from a
copy of the views (``flow/spike_router/cts_views.py``); every other stage
reads the views as written. The views take one edge at the partition's
clock pin, so the same stage drives each pin from a buffer of its own beside
it rather than from a leaf of the tree, which hung two pins 0.16 and 0.28 ns
of wire away (finding P29), and the views are written with that buffer's
edge as the pin's input transition: 0.122, 0.077 and 0.048 ns at slow,
typical and fast (``flow/link_partition/clock_pin.tcl``). With an ideal edge
the views placed the partition's registers 0.06 ns early at slow (up to
0.21 ns before the buffers); with the buffer's edge they place them 0.002 to
0.013 ns late at every corner.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Level
     - Planned cells
     - Sum
   * - partition
     - sorted merge 11,500 (2,048 storage flops, insertion comparators, shift
       multiplexers), lookup and SEC-DED 1,500, map 800, skid, launch queue,
       credits and configuration 1,700, plus 2 SRAMs
     - 15,500, planned as 16,000
   * - top, own logic
     - local merge 11,500, local skid, lookup, launch queue and credits 2,000,
       AHB, crossing and configuration 2,000, spine repeaters about 1,000,
       plus 2 SRAMs
     - 16,500, planned as 16,000

The block then holds 4 x 16,000 + 16,000 = 80,000 placed cells, of which
about 32,000 are unique logic, and ten SRAMs. ``MERGE_DEPTH`` moves size most.
It is planned at 16 and is set within 8 to 24 after the first synthesis, to
the value that brings a partition nearest 16,000 cells. Each step of depth
adds 128 storage flops to each merge. If the whole merge scales with depth,
that is about 720 cells a step (11,500 / 16). Throughput does not depend on
depth as long as the depth covers the credit loop, which needs 7 (see Credit
loop).

The counts below come from the flow target ``synth-partition`` and
``synth-top`` (ORFS synthesis with ``ABC_AREA`` and ``REMOVE_ABC_BUFFERS``),
counted without buffers and ties by ``scripts/synth_cells.py``. The top's count
is its own logic, with the partitions as black boxes. Cell area counts every
flop at the scan flop's area.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 18 20

   * - Level
     - ``MERGE_DEPTH``
     - Cells
     - Flops
     - Cell area, um\ :sup:`2`
     - Run
   * - ``link_partition``
     - 16
     - 24,632
     - 3,631
     - 452,470
     - first synthesis
   * - ``link_partition``
     - 12
     - 21,395
     - 
     - 
     - trial synthesis
   * - ``link_partition``
     - 8
     - 16,578
     - 2,570
     - 305,228
     - synthesis at commit 4442f54
   * - ``spike_router``, own logic
     - 16
     - 23,487
     - 3,410
     - 426,696
     - first synthesis
   * - ``spike_router``, own logic
     - 8
     - 15,568
     - 
     - 283,290
     - synthesis at commit 4442f54

The sorted merge came out at about 19,600 cells at depth 16, against the
11,500 planned, because each of its 64 insertion comparators and 24 choice
comparators takes about 60 cells and the four-way shift costs about three cells
a stored bit. ``MERGE_DEPTH`` is therefore set to 8, which brings both levels
nearest 16,000 cells. The credit loop through the spine needs 7 credits, so
one event per cycle still holds. At depth 8 the partition's outline is 1,536.96 by 780 um
instead of the 1,615 by 780 um planned (see RTL freeze).

The spine stage adds 4 x 215 = 860 flops to the top's own logic, about
54,600 um\ :sup:`2` at the scan flop's area, and the registers of the port
enables and the local credits add 9 more. Spread over the router chains 0 to
7, that is about 108 flops more in each. The synthesis counts in the table
above were taken before the spine stage.

With the spine stage, the top's own logic synthesized to 17,574 cells
without buffers and ties (3,219 flops), and with the pop-last local merge to
18,404 (the same flops). After routing and repair the third route of the top
holds 30,957 placed cells with its tree, repeaters and hold buffers, at 69.6%
utilization (signoff run of the third route, commit c5efd27), and release
1.1's top 30,533 at 69.5%; signoff counts 85,776 cells in all levels of the
block, against the 80,000 planned (release 1.1's signoff runs). The local
merge's region, sized from its cells at half the placement density, grew
with them, and the local port pins centred over it moved 27.84 um west.

The flop counts, average gate area and outline derived earlier in this plan
were estimates made before that synthesis, and the synthesized figures above
replace them. The chain lengths and the bus delays are estimates until the
routed runs. Every
timing figure in this plan is a budget, and the signed-off run gives the
measured values.

Spare cells
-----------

Spare cells let a later logic fix be made in metal alone. Each level holds
about 1% of its placed cells as spares, in groups of fourteen that are created
after global placement, spread over that level's logic. Every spare's name
starts with ``spare_``, and the groups are listed in ``reports/spares.txt`` of
the level's build folder.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_2``, ``sg13g2_inv_4``
     - 2
     - inversion, or a small repeater
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2
     - any two-input function with the inverters
   * - ``sg13g2_a21o_2``, ``sg13g2_a21oi_2``
     - 2
     - AND-OR, with and without inversion
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND with inversion (the kit has no plain OR-AND)
   * - ``sg13g2_mux2_2``
     - 1
     - a select, or a hold loop on a register
   * - ``sg13g2_xor2_1``
     - 1
     - a parity or a polarity fix
   * - ``sg13g2_buf_4``
     - 1
     - a repeater on a long fix wire
   * - ``sg13g2_dfrbp_1``
     - 1
     - a register with reset
   * - ``sg13g2_tielo``
     - 3
     - hold the inputs

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Level
     - Groups
     - Cells
     - Areas
   * - ``link_partition``
     - 16
     - 224
     - the whole core, by the logic's density
   * - ``spike_router``
     - 25
     - 350
     - local region 7, lookup 4, configuration 2, each spine stage 3

In release 1.2 the spares are 0.94% of the partition's 23,753 placed cells
and 1.13% of the top's 30,923. The spine stages and the lookup are long
strips with little logic, so they get more groups than their share of cells.

The groups are placed by k-means over the centres of the area's logic cells,
so they follow the logic's density, and each centre is then moved onto its
nearest logic cell, which keeps it off the memories. The reach of a group is
the distance to the farthest logic cell that is nearest to it. A fix routes
from the logic to a group and back, so it adds at most twice the reach of
wire. In release 1.2 the largest reach is 327 um in the partition and 361 um
in the top's lookup. At 400 um, a ``sg13g2_nand2_2``
driving 800 um of wire (about 160 fF with the flow's wire model at the slow
corner) takes about 0.47 ns in the kit's slow view, and the wire's own RC
adds about 0.13 ns. A fix therefore costs at most about 0.6 ns of the
8.474 ns period at the slow corner, an estimate that the fix's own signoff run
replaces.

Every input of a spare is tied low by a ``sg13g2_tielo`` of the group, with at
most eight loads to a tie cell (the Liberty fanout limit). Outputs are left
open. The gates and tie cells are ``dont_touch``, so repair neither sizes nor
removes them. The flop's reset is tied active, so its output holds 0. Its clock
pin joins the clock port's net of the nearest register before the tree is
built, so the tree builder clocks it as one more sink and balances it with
the rest. The flop is left free for that reason, because the tree builder
stops on a ``dont_touch`` sink. A fix that uses a spare flop therefore only
moves its data and reset pins from the tie net to the logic, and its clock
stays on a balanced leaf. At the top the configuration region holds both
clocks, and each of its groups takes the clock of its nearest register.

The scan chains stitch only scan flops, and a spare flop is a plain one, so
no spare is in a chain. The spares are joined to the grid with the other cells
and legalized with them in detailed placement.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the released final database of each level and
never from a new synthesis or placement. The tree keeps the released RTL,
bench and model, so that ``make`` still builds the released databases, and
``scripts/check_manifest.py`` compares them with the release's tape-out
manifest (``eco/release_1_2.sha256``, ``eco/release_1_3.sha256``). The
change's RTL, bench and model edits are one patch, ``eco/change.patch``, which
``make eco-source`` applies to a copy in ``build/eco/source``. That copy is
synthesized for equivalence, and the change's signoff configurations
(``signoff/eco/``) read it. Release 1.3 was made so, with its patch in
``eco/release_1_3.patch`` (commit b200487); once it was released, the patch
was folded into the tree, which now builds release 1.4.

Each level's edits are a short script in ``eco/``, which names the spare of
each group that takes each function and the pins that move. The flow's stages
are these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - ``7_1_edit``
     - Reads the released database, checks that every named cell, pin and net
       is as the script expects, takes the spares (only they lose
       ``dont_touch``), moves the pins, and removes the wires of every net
       whose pins changed. Signoff's equivalence then compares its netlist
       with the synthesized new RTL before anything is routed.
   * - ``7_2_route``
     - In a scratch session read from the edit's DEF, every other net becomes
       a special net with its wires as special wires, so the router cannot
       move it. Only the patch's nets are routed, on Metal2 and Metal3 with
       Metal1 for pin access, and an antenna break may be mended only with a
       jumper, since a diode is a new cell.
   * - ``7_3_wires``
     - Writes the patch's routing into the edit's database, so that every
       other net keeps its released wiring and the database keeps every other
       property of the release.
   * - ``7_4_final``
     - The level's own final stage: database, DEF, netlist and extraction.

The GDS is streamed from the patched DEF, and release 1.2's fill is kept,
less the fill shapes that the patch's new wires need room from
(``flow/common/eco_fill.py``). The base layers, and every layer that the patch
does not route on, stay exactly as released, which signoff's ``frozen`` check
holds on the database side and the layer-by-layer XOR of the GDS holds on the
mask side. The partition's views are written again from its patched database,
and their clock insertion must equal the release's
(``scripts/compare_views.py``) before the top is built on them.

Metal fill
----------

Both levels are filled with the kit's fill shapes so that the kit's density
rules pass on each level's GDS, and on the top's GDS with the four filled
partitions inside it. Fill goes into the GDS alone, into each level's top
cell, after the final database is streamed (``flow/common/fill.py``). It is
not put into the database, for two reasons. Signoff's layout checks allow fill
only as extra shapes in the GDS's top cell, and fill held in the database as
wires of a net would stand in LVS as a net without a pin. The database also
stays what a metal-only fix edits, and fill is drawn again after every fix.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Fill shape (from the kit's fill macros and rule deck)
     - Kept from
   * - Activ
     - pieces of up to 5 um, at least 1 um wide and 1 um apart (AFil.a,
       AFil.a1, AFil.b), outside every cell; GatPoly is left unfilled at 23%
       against its 15% minimum
     - the cells' outlines, wells and gates at the macro's distances
   * - Metal1 to Metal5
     - the deck's 5 x 2 um rectangle along the routing direction, then the
       macro's squares, then pieces of up to 5 um
     - 0.42 um from any metal (MFil.c), 0.6 um between fill shapes on
       Metal2 and Metal3
   * - TopMetal1, TopMetal2
     - 5 x 10 um rectangles 3.05 um apart
     - 3 um from any metal, and 5 um from TopMetal2 wider than 5 um (TM2.bR)

Fill adds capacitance to the wires beside, over and under it. Signoff's
extraction reads the database, not the GDS, so signoff's timing does not see
the fill (``runs/fill_timing.rst``). Fill therefore keeps a larger distance
from the wires whose timing it could break, three routing pitches (1.26 to
1.44 um on Metal1 to Metal5) instead of 0.42 um:

- every setup path with less than 0.4 ns of slack at the slow corner, up to
  twenty paths an endpoint, on the wire's own layer and the routing layers
  next to it;
- the clock tree's wires, on their own layer;
- the partition's bus and credit ports' nets, and at the top the wires of the
  bus band over the partitions, where the spine stages are.

The 0.4 ns comes from the fill's effect on the paths that it may reach. With
fill at the rule's spacing everywhere and tied to ground, the partition's
worst endpoint lost 0.188 ns and the largest loss over all endpoints was
0.45 ns. Paths with more than 0.4 ns of slack keep it with such a loss. A
wider keep-out (0.5 ns and four pitches) took Metal2 to 34.0%, below the kit's
35% minimum, so the limit also sets what the metal layers can still reach.

``make fill-timing`` measures the effect. It adds each level's fill to a copy
of its final database as wires of a ground net, extracts it with the flow's
rules and corner factors, and times every endpoint with and without it, each
level alone and both levels flat. Grounded fill adds more capacitance than the
floating fill on silicon, so its setup losses are an upper bound, and signoff
must keep at least that margin. Hold moves either way by a few ps, because
fill slows clock and data paths alike.

Protocol models
---------------

The rules of the event buses, the credits and the output merge are checked by
two Murphi models in ``model/murphi/``, both with the spine registers and the
sources' ``credit_in`` registers. You run them with ``make model``, which
installs the Debian package ``rumur`` when it is missing, compiles each
verifier with ``-O2 -mcx16`` and runs it on three threads with a limit of five
minutes. The models are not part of CI. The runs below were on three threads,
5 min in all.

===============  ==========  =========  ===========  ========  ========
Model            State bits  States     Rules fired  Run time  Result
===============  ==========  =========  ===========  ========  ========
bus_credit.m     106         6,176,184  46,793,996   132 s     PASS
merge_cycle.m    162         1,341,972  18,016,252   177 s     PASS
===============  ==========  =========  ===========  ========  ========

The ``credit_in`` registers and the longer stream slot nearly doubled the
cycle model. On two threads it took 257 s, close to the limit, so ``make
model`` runs three.

Message model
~~~~~~~~~~~~~

``bus_credit.m`` has two sources and one link merge (D) of depth 2, with one
slot for each source. Source 0 also sends to a second destination (E), which
stands for the local merge and is kept as a count of depth 1, so that a
multicast can launch only when it holds a credit of both destinations, and
then launches both copies together. Timestamps are 0 or 1, and each copy
bound for D carries one of three tags.

Events and credit pulses first travel as messages that can take any time,
which covers every repeater and every skew of PORT_ENABLE. Each event bound
for D then passes D's spine register for its source, which holds one event
and passes it on to the slot either at any later moment or when the next
event of that source reaches it. Each credit pulse from D passes a spine
register in the same way on its way back to the source, and then the
source's ``credit_in`` register, which passes it on to the count in the same
way. E's events reach it without a spine register, because the local merge's
arrival registers end the link buses, and only E's credits pass one, followed
by the source's ``credit_in`` register. D releases its earliest head
into a one-entry output stage at any moment, which stands for every wait
bound and every pattern of ``tx_ready``. The model starts twice from reset,
once with D always enabled and once with the enable of D free to change.

A message that the receiving state does not expect is an error: an event at a
full slot, a credit at a full count, an event at a spine register or slot
that was never sent, more events on a bus than credits allow, and an event
that is issued or drained twice. The invariants check credit conservation at
D and at E, with the events and credits held in spine and ``credit_in``
registers counted, and
that every copy that D owes is in flight, in a spine register, in a slot or
in the output stage. The liveness property states that everything in flight
can still leave from every reachable state. With D always enabled nothing is
discarded, so every event is delivered. Rumur's deadlock check is on.

Cycle model
~~~~~~~~~~~

``merge_cycle.m`` steps one link merge edge by edge with three slots of depth
2, a two-entry output stage, the wait counts, SOURCE_MASK, PORT_ENABLE and
``tx_ready``. Each source keeps its own credit count. A launch loads the
source's launch register, moves to the spine register at the next edge and is
inserted into its slot at the edge after that. A pop loads a credit pulse,
which passes the credit spine register at the next edge, the source's
``credit_in`` register at the edge after that, and reaches the count one edge
later. Sources may launch at any edge at which they hold a
credit, also towards a disabled merge, which covers the delay of PORT_ENABLE
to the launch stage. An event takes its timestamp when it reaches its slot
rather than at launch. The spine only delays it and any timestamp can be
launched, so this keeps timestamps out of the registers in flight. The
timestamps are 0, 2 and 4 out of six values compared with the rule of the
15-bit comparison, so any two of them lie inside one window while all three
are cyclic, as 0, 10,923 and 21,846 are.

The model starts in four configurations: no wait, WAIT_BOUND 2 with every
source named, WAIT_BOUND 2 with slot 1 left out of SOURCE_MASK, and a stream
in which slot 0 alone, at depth 7, launches at every edge at which it holds a
credit. Depth 7 is the least that keeps one event per edge through the credit
loop of 7, so a pass there also covers ``MERGE_DEPTH`` 8. In the stream one
launch at a time is marked and followed around the loop.

At every edge the model checks that:

* exactly one head is granted whenever a slot is occupied;
* inside one window, no held event is earlier than the event released;
* each slot loses exactly its popped head and gains exactly its arrival;
* an arrival that is earlier than the rest of its slot is its head after the
  edge;
* the output stage is not empty after an edge at which ``tx_ready`` was high
  and the merge could release (no bubble at the port);
* an enabled merge that holds an event, with ``tx_ready`` high, releases one
  within WAIT_BOUND edges, or within one edge when back pressure has just
  filled the output stage;
* in the stream, the port issues at every edge with ``tx_ready`` high once
  the merge has been enabled for 4 edges, and the source holds a credit once
  ``tx_ready`` has been high for 5 edges with the merge enabled;
* a marked credit returns no sooner than 7 edges after its launch, and
  exactly 7 edges after it when its event is popped at the first chance.

The release bound also shows freedom from deadlock, because a disabled merge
drains every slot one entry per edge. An event at a full slot or a credit at
a full count is an error. The invariants check credit conservation through
the launch, spine, credit and ``credit_in`` registers, that the marked event
is in the
register or slot that its stage names, and that an occupied slot is not
waited for.

Limits
~~~~~~

The models leave out:

* four slots, and depth 8 in every slot at once (the cycle model streams at
  depth 7 in one slot, and throughput at depth 8 is measured by the
  testbench);
* the local merge's own cycle timing and its credit loop of 6 (the message
  model keeps it as a count of depth 1 with a spine register and a
  ``credit_in`` register on its credits, so two of E's credits are never in
  flight at once);
* timestamps exactly 2^14 apart, which the reference model tests;
* wait counts above the bound (the cycle model stops a count at WAIT_BOUND,
  which behaves as the count of 255 does while WAIT_BOUND is fixed), and
  changes of WAIT_BOUND or SOURCE_MASK in traffic;
* the router reset, configuration accesses and their spine registers, and
  table lookups.

A first cycle model with every SOURCE_MASK value, WAIT_BOUND 0 to 2 and a
liveness property ran past five minutes. It was cut to the configurations
above, and the liveness property was replaced by the release bound.

Findings
~~~~~~~~

Neither model, with the spine registers in place, found a violation of the
rules of the specification. Each
property was also run in a form stronger than the specification promises,
and each counterexample is kept in the models as a cover that every run must
reach, and as a testbench case (see the table below).

Cyclic heads
   With heads 0, 2 and 4 in slots 0, 1 and 2, the fallback releases slot 0,
   although 4 is earlier than 0. Without the fallback no head meets rule 1 and
   the merge never releases again. The two rules of the choice stand.

Late arrival
   With WAIT_BOUND 2, every source named and every slot occupied, the merge
   released timestamp 0 while an event with timestamp 4 (earlier than 0 among
   the six values) arrived in slot 2, and that event left after it.
   SOURCE_MASK protects the order only against an empty source, not against a
   source whose later copies carry earlier timestamps because their axonal
   delays differ. A testbench must therefore not check
   one global order on a port.

Output stage on disable
   An event that has moved into the output stage while ``tx_ready`` is low is
   discarded when the port is disabled. The output stage holds up to two
   events, and DRAINED counts the events cleared from it as well as the heads
   popped from the slots.

First edge after back pressure
   When the output stage is full, the first edge with ``tx_ready`` high issues
   an event but releases none, because the merge releases only when the
   output stage holds fewer than two events at the start of the cycle. The
   port still issues an event at every edge.

Overtaking in a slot
   An event stays in its slot as long as its own source keeps sending copies
   with earlier timestamps. No bound on the time in a slot is given beyond the
   window rule.

The models also fix these points, which the rules above leave open:

* A wait count is updated from the state before the edge, so a slot emptied
  by a pop counts as empty from the next cycle on, and the first event after a
  silence waits exactly WAIT_BOUND cycles.
* An event that arrives at a disabled merge is placed in its slot and drained
  at the next edge, with its credit.
* Every copy formed at E4 is issued, counted in DISABLED_DROPS by its source,
  or counted in DRAINED by its destination, exactly once. A copy launched
  just before its destination is disabled is counted in DRAINED.
* Credit conservation holds for any delay of the buses and of the credit
  pulses. Only the throughput depends on the length of the credit loop.
* Through the spine and the source's ``credit_in`` register, the credit loop
  of a link merge is 7 edges when the event is popped at the first chance and
  longer otherwise, and a slot of 7 entries keeps a one-per-edge stream
  without a bubble. With a slot of 6 entries the source finds no credit
  after 5 edges of ``tx_ready``.

Testbench cases
~~~~~~~~~~~~~~~

Every case runs at the merge of link0 (slot 0 link1, slot 1 link2, slot 2
link3, slot 3 local) right after a router reset, with every port enabled and
every entry naming link0 alone with a delay of zero. Each event hits its own
entry, whose target address is the address given below. Edges are counted
from the edge at which the first event is accepted, and an issued event is
given as (edge of the handshake on link0, timestamp, address). The reference
model replays each case in ``model/test_router_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Inputs
     - Expected on link0
   * - Cyclic heads
     - link1, link2 and link3 accept timestamps 0, 10,923 and 21,846 (addresses
       1, 2, 3) at edge 0.
     - (8, 0, 1), (9, 10923, 2), (10, 21846, 3).
   * - Late arrival
     - SOURCE_MASK 0xF and WAIT_BOUND 3. At edge 0 link1, link2, link3 and
       local accept timestamp 100 (addresses 1 to 4). At edge 1 link1, link2
       and local accept 101 (addresses 5, 6, 8) and link3 accepts 90
       (address 7).
     - (8, 100, 1), (9, 90, 7), (10, 100, 2), (11, 100, 3), (15, 100, 4),
       (16, 101, 5), (20, 101, 6), (24, 101, 8).
   * - Output stage on disable
     - ``link0_tx_ready`` low. Local accepts timestamps 10 to 14 at edges 0 to
       4. After edge 20 PORT_ENABLE is written to 0x1E. Later
       ``link0_tx_ready`` is raised, PORT_ENABLE is written to 0x1F and local
       sends one more event.
     - Nothing issued before the second write, ``link0_tx_valid`` low while
       disabled, DRAINED of link0 is 5 and DISABLED_DROPS of local is 0. The
       last event is issued 8 edges after it is accepted, and DRAINED stays 5.
   * - Back pressure
     - ``link0_tx_ready`` low until edge 20 and high from then on. Local
       accepts timestamps 10 to 13 at edges 0 to 3 (addresses 0 to 3).
     - (20, 10, 0), (21, 11, 1), (22, 12, 2), (23, 13, 3), with
       ``link0_tx_valid`` high from edge 8 to edge 23.
   * - Overtaking in a slot
     - SOURCE_MASK 0x1 and WAIT_BOUND 50, link1 silent. Local accepts
       timestamps 200, 150, 160 and 170 at edges 0 to 3 (addresses 1 to 4).
     - (58, 150, 2), (59, 160, 3), (60, 170, 4), (61, 200, 1).
   * - Equal timestamps
     - SOURCE_MASK 0x1 and WAIT_BOUND 50. Local accepts timestamp 300 at
       edges 0, 1 and 2 (addresses 1, 2, 3), and link1 accepts 300 at edge 10
       (address 4).
     - (18, 300, 4), then (69, 300, 1), (70, 300, 2), (71, 300, 3). The
       link1 event wins the tie as the lower slot, and the merge waits again
       once the link1 slot is empty.
