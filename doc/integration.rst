Integration notes
=================

``spike_router`` is a hard macro for the digital strip of each reticle. It
moves spike events between the reticle's neuron arrays and its four neighbor
reticles, and you configure it over a 32-bit AHB-Lite slave port. The block is
a 6:1 strip of 7,020 x 1,170 um on IHP SG13G2, with the neuron-array macro
to its north and the link PHY row to its south. Its ports, registers and
resets are specified in *Bhujang-ER interface* (doc/interface.rst), and its
floorplan and budgets in *Spike router plan* (doc/plan.rst).

Hand-off package
----------------

Every view in the package comes from one routed database, which ``make
handoff`` gathers into ``build/handoff`` with a list of checksums. The block is
not yet signed off: the figures below come from the routed top's first whole
signoff run and its flow reports (``runs/spike_router/route.rst``), and change
when the open items in ``signoff/pending`` are closed.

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
     - outline, signal pins, TopMetal2 supply pins, obstructions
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
     - the block's constraints, with every delay given as a number
     - ``func``, ``shift``
   * - Pin order
     - every pin by edge, in placement order, with its position and layer
     - one

The kit has no fast standard-cell view at -55 °C, so the fast corner pairs the
cells' -40 °C view with the SRAM's -55 °C view. Time the block with its
Liberty views rather than with the budgets below, because the views include
its clock insertion delay and the real arcs at each pin.

Placement in the strip
----------------------

Place the block in R0. Its pins are fixed to its edges and the partitions'
link pins line up with the PHY row, so no other orientation can be used.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Neighbor and pins
   * - north
     - Neuron-array macro. The local port is west of the top's SRAMs, the
       clock and router reset are beside them at the centre, AHB-Lite with
       ``clk_fabric`` and ``rst_fabric_n`` is east of them, and the scan ports
       are at the west end.
   * - south
     - Link PHY row. The PHY of link ``k`` abuts the block under partition
       ``k``, and its pins face the block's ``linkK_*`` pins.
   * - east, west
     - no pins

The outline is 7,020 x 1,170 um, the LEF's SIZE.
Pin positions are in the pin order file. The block obstructs every signal
layer up to TopMetal1 over its whole area, and its TopMetal2 carries only
power, so no reticle signal can cross the block. Route around it through the
strip.

The LEF abstract carries no antenna data for the block's pins. Put an antenna
diode (``sg13g2_antennanp``) beside each cell that drives a block input, or
check antennas on the merged reticle GDS, because a check against the
abstract alone can pass nets that fail in the GDS.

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
   * - Strap width, pitch and offsets
     - 18.5 um wide, VDD and VSS 5 um apart, 8 pairs at a pitch of
       144.11 um; the exact positions are the LEF's ``VDD`` and ``VSS`` pin
       shapes
   * - Current per rail, workload activity
     - about 77 mA at 1.20 V, typical corner, the bench's workload: 53.9 mW
       for the top's cells and SRAMs (top signoff run, whose partition views
       carry no power) and 9.6 mW for each partition (partition signoff run)
   * - Static drop inside the block
     - at most 3% per rail, 1.5% in the top and 1.5% in a partition,
       measured from the block's TopMetal2 pins
   * - TopMetal2 spacing
     - 5 um between lines where one is wider than 5 um and they run side by
       side for more than 50 um (TM2.bR)

Your grid's own drop down to the block's TopMetal2 pins comes on top of the
block's 3%. Keep TM2.bR between your straps and the block's as well, at the
edges where they meet and wherever your straps run beside the block's.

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

Input and output delays count from the mean clock arrival at the block's
registers. They give the share of the cycle that the outside path may take.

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
reaches an output in the same cycle. Clock insertion delay from the pins to the
registers is in the Liberty views (``max_clock_tree_path``); on the routed top
the router clock reaches the top's registers 3.5 to 4.8 ns after its pin at the
slow corner, and the SRAMs about 0.86 ns ahead of the registers' mean
(``reports/6_3_timing_func_slow.rpt``).

Both resets are asynchronous and active low. Hold each one low for at least
320 ns (16 ``clk_fabric`` cycles) with both clocks running, and drive it
without glitches, because a pulse shorter than that can leave the crossing
between the clocks mid-handshake. No timing relation to either clock is
needed. The router domain leaves reset 4 ``clk_router`` cycles after
``rst_router_n`` rises (5 at most), and BLOCK_STATUS[0] tells the AHB side
when it has. You can drive ``rst_fabric_n`` from the fabric's HRESETn if that
reset meets the same minimum.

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
by ``clk_fabric`` and the others by ``clk_router``. During the test, hold
``test_mode`` high, and hold both resets high while the chains shift. ``test_mode`` bypasses the block's
reset synchronizers, so each reset pin then drives its flops directly. The
SRAMs are disabled while ``scan_en`` is high. The chains hold 1,565 to 1,570 flops (chains 0
to 7, through the four partitions, with 5 lockup latches each) and 97 flops
(chain 8), as the own scan check counts them on the final netlists. The
shift-mode port budgets are 10 ns at ``scan_in`` and ``scan_out``.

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
specification describes.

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
