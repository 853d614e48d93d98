Top-level whole signoff run
===========================

``signoff run signoff/spike_router.toml -j 8 --out build/spike_router/signoff_full``
(``make signoff-top``) on the routed top of ``runs/spike_router/route.rst``,
with the partition's routed views and its own whole run (SIGNOFF PASS) named
under ``[[macro]]``. Every check ran, in both modes at the slow, typical and
fast corners.

First run
---------

The first whole run showed what the configuration still lacked. Each of these
was a configuration item, not a change of the design:

- ``crossings`` listed 219 crossings without an entry: the configuration
  port's request, acknowledge and out-of-reset level into their synchronizers,
  both reset pins into their reset synchronizers, and the held address, write
  data and read data. Each now has a ``[[crossing]]`` entry with its scheme and
  reason.
- ``structure`` found ``ahb_htrans[0]`` unread: the slave serves SEQ and
  NONSEQ alike (*Bhujang-ER interface*, Transfers). It is listed under
  ``[[allow]]``.
- ``equiv`` and ``rtl`` found ``u_link0``'s eight scan inputs driven by the top's
  lockup latches instead of the ports, and from there 896 registers' next
  states differing in random runs. A partition reads its scan inputs only in
  shift, so the functional comparison holds them at 0 (``[[inserted]]``);
  both checks then pass.
- ``lvs`` found nothing showing that the partition is clean. The partition's
  own whole run is now named (``[[macro]]`` ``report``), and the check passes.
- Rows of ``signoff/pending`` that the routed top no longer fails were taken
  out.

The run was stopped in DRC once these were known, and run again whole.

Second run
----------

The second whole run took 48 minutes, most of them DRC (2,909 s)::

   SIGNOFF FAIL spike_router (not signed off): 26 passed; failed: goals; open: ir, slack, electrical, record; not applicable: frozen, rebuilt, faults

``goals`` failed only because ``signoff/pending`` still listed the
events-per-second goal, which the run met (590.04 M events/s at the 8.474 ns
period): the row is now removed, and with it every failure of the run is on
the pending list. The run was not repeated for that.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - passed (26)
     - lock, design, size, structure, antenna, crossings, parasitics,
       corners, placement, equiv, grid, bench, clocks, constrained,
       exceptions, sdc, coverage (99.5% lines, 99.5% branches), macros,
       routing, power (53.9 mW at typical for the top's cells and SRAMs, 40.4 mW
       of it in the macros; the partitions' views carry no power), gatesim,
       rtl, lvs, mutants (27 of 30, 19 of 20), drc, levels
   * - open: slack
     - setup -1.1355 ns at slow in func, from ``u_link2/bus_out_data[21]`` to
       ``u_link0/bus_in_data[53]``, 926 of 5,810 endpoints; output hold
       -0.0095 ns at slow and -0.0242 ns at typical at ``link3_tx_data[10]``
   * - open: electrical
     - slew over 2.507 ns on 135 pins at slow (worst 6.138 ns at
       ``place12411/A``), over the SRAM's 0.38 ns on 46 ``A_DIN`` pins at fast;
       capacitance over 300 fF on 65 pins (worst 884 fF at ``wire14235/X``);
       fanout 16 on ``clkbuf_0_clk_fabric`` and the bank 0 capture gate's root
   * - open: ir
     - VDD 2.82% (33.9 mV at ``hold14085``, 3016.5, 11.7 um), VSS 1.96%, against
       1.5%: the rows under the partitions
   * - open: record
     - no whole run that passes

Figures of the run: 24,587 placed cells, 367,596 um\ :sup:`2` of cells,
utilization 67.6%, 2,838,377 um of wire, 0 DRC and 0 router violations,
clock slew 145 ps and port skew 0.214 ns. DRC and LVS take the partitions as
black boxes, signed off by their own run, and the SRAMs as the kit's.

Own checks
----------

``make own-checks`` on the same final layouts and signoff outputs ended with 6
passed and 2 failed: four-state fails at the top (``scan_out[8]``, finding
P15) and flat timing fails (setup -1.468 ns at slow; hold -0.172 ns at slow
and -0.094 ns at fast). Scan shift through all nine chains, the summed static
drop (0.06% + 2.82% = 2.88%), current density (top worst 25% of Metal1's
limit), TopMetal2 spacing, clock-path slew (no SDC limits it) and pin order
pass. Both failures stand in ``signoff/pending``.
