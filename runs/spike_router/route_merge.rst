Local merge in the pop-last form, third route of the top
=========================================================

The second route of the top missed setup only in the local merge: slot 1's
store gate enable at -0.471 ns at slow and the held entries at -0.16 to
-0.36 ns, on the loop from an arrival or a held entry through the merge
choice and the pop decision back into the held entries (finding P24,
``runs/spike_router/route_sizing.rst``). On the routed layout the loop took
7.4 ns of logic from the arrival register: 2.8 ns of timestamp compare,
2.4 ns through the choice to the pop decision, and 2.2 ns from pop through
the entries' select decoding and four-way multiplexers to the flops.

This record covers the trials that chose the fix, the partition that the fix
must not change, and the third route of the top.

Trials at the top
-----------------

Each trial ran the committed top stages through ``flow/common/stage.mk``
into a scratch folder, from the top's synthesized netlist, with the
partition's views of the second route (the partition that signoff had
passed). Four threads a stage. Slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Second route (old slot)
     - Pop-last slot
     - Pop-last slot, arrival gates 0.5 ns ahead
   * - clock tree built, before repair
     - -0.690 ns (TNS -103.5 ns)
     - -0.453 ns (TNS -69.4 ns)
     - -0.220 ns (TNS -5.7 ns)
   * - global route, before repair
     - -2.143 ns (TNS -1,406.7 ns)
     - -1.913 ns (TNS -1,305.6 ns)
     - -2.045 ns (TNS -1,325.2 ns)
   * - global route, repaired
     - -0.907 ns (TNS -427.5 ns)
     - -0.353 ns (TNS -3.5 ns)
     - -0.272 ns (TNS -2.5 ns)
   * - worst paths at global route
     - local merge held entries
     - scan hops (-0.353 ns), local lookup queue count (-0.208 ns)
     - scan hops (-0.286 ns), local merge (-0.148 ns)

The pop-last form (``POP_LAST`` in ``rtl/merge_slot.sv``) sorts the arrival
into a copy of the held entries one entry longer than the slot, as if
nothing were popped; a pop takes the first sorted entry away, so each held
entry then takes the next copy entry, and the pop decision selects one 2:1
multiplexer per bit. Its store gate opens on an arrival or an occupied
entry 0, both registers, so the gate's enable leaves the loop. The local
merge left the worst paths at global route, and TNS fell from 427 ns to
3.5 ns.

Clocking the arrival registers 0.5 ns ahead of the mean (a trial setting of
the clock tree stage's gate balance) moved the tree's worst figure, but at
global route the local merge's worst path stayed within 0.15 ns and the
register skew rose from 0.51 to 0.78 ns, so it was not kept. A third trial,
copies of the slots' timestamps for the merge choice (120 flops), lowered the
tree's TNS from 69 to 31 ns without moving its worst figure; it would have
changed the partitions' file as well, and was not kept.

A side-by-side simulation of the slot before and after the change
(``tests/merge_slot_compare/run.sh``) ran 2,000,000 random cycles, with
749,775 pops and 896,046 cycles with all eight entries held, and compared the
outputs and every valid entry after each edge: no difference. Its
``--self-test`` planted two faults (a pop that keeps the valid bits in
place, and a store gate that opens on arrivals only) and caught both.

Partition with the pop-last form
--------------------------------

The slot is shared with the partitions' output merges. With the pop-last
form in all five merges, the partition's synthesized netlist grew from
16,843 to 17,832 logic cells, and the partition floorplan stage, which sizes
the outline from the cell area, drew a 1,556.16 um wide partition against
the frozen 1,536.96 um (finding P28). Two runs of it:

- With a scan output budget of 2.6 ns in place of 1.0 ns, to shorten the
  hops from inside the partition, the repaired global route ended in an
  error::

     route: repaired, slow corner setup WNS 0.063 ns ...
     [ERROR GRT-0116] Global routing finished with congestion.

  The global route before repair read hold -1.403 ns at slow at the lookup's
  staged registers, whose gated clock net the router had laid 4 to 5 times
  longer than its estimate (0.199 pF on the gate's output). The budget was
  put back.

- With the committed budget, and the scan lockup latches placed at the scan
  output pins (a trial change of the partition's chain stitching), the
  route ended, but signoff of that partition failed::

     FAIL  slack        fail setup/func/slow_1p08V_125C: -0.33112 ns ..., u_lookup.u_table.stage2_select$_DFF_P_/Q to u_lookup.u_table.result_delay[7]$_DFF_P_/D
     FAIL  clocks       fail port_skew/shift/slow_1p08V_125C/clk_router: 1.6302 ns (at most 1.2), u_lookup.u_table.u_staged.value[29]$_DFF_PN0_/CLK at 3.351, mean 1.721
     FAIL  goals        fail die_area_um2/max: 1.2138e+06 (at most 1.1989e+06)

  The routed repair had read +0.113 ns on its estimate before it routed its
  changes again; single-strength gates drove up to 0.24 pF in the lookup's
  result logic.

The floorplan stage now reads the frozen die area from the locked limits
(``signoff/link_partition.limits.toml``) and stops outside it. On the
pop-last netlist::

   floorplan: outline 1556.16 x 780.00 um, core 1545.60 x 763.56 um, starting utilization 52.0%
   Error: floorplan.tcl, 86 floorplan: outline 1556.16 x 780.00 um is 1213804.8 um2, outside the frozen 1198729 to 1198929 um2

and on the committed netlist it wrote a database equal byte for byte to the
one that the stage wrote before the check.

The partitions therefore keep the old form: ``POP_LAST`` defaults to 0, and
only the top's local merge sets it. With the new code in blocks that the
parameter leaves out, the partition's synthesized netlist is byte for byte
the one before the change (a synthesis of the previous commit's RTL and of
the new one, compared with ``cmp``). An unused declaration at module level
had been enough to change the netlist. The partition was then rebuilt from
synthesis to its views, 20 minutes at eight threads::

   floorplan: outline 1536.96 x 780.00 um, core 1526.40 x 763.56 um, starting utilization 51.8%
   eco: routed again and extracted, slow corner setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.198 ns TNS 0.000 ns
   eco: routed again and extracted, fast corner setup WNS 1.210 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns

and its three timing views and its abstract equal those of the signed-off
partition byte for byte.

Scan hops
---------

The hops from one partition's scan output to the next one's scan input were
the worst paths left at global route (-0.353 ns), and the routed repair's
pin buffers had taken them only to -0.081 ns on the second route (P25). The
functional constraints now leave their setup to the shift mode::

   set_false_path -setup -through [get_pins {u_link0/scan_in* u_link1/scan_in* u_link2/scan_in* u_link3/scan_in*}]

The reason is structural: each partition scan input reaches only the SCD
pins of scan flops whose SCE comes from ``scan_en``, which the functional
mode holds at 0. The own check ``check-scan-inputs``
(``scripts/check_scan_inputs.py``) proves it on the partition's final
netlist::

   scan inputs: PASS link_partition: 8 scan inputs reach only the SCD pins of 8 scan flops, whose SCE comes from scan_en through buffers

and fails on a planted netlist in which one scan input reaches a data pin and
another a flop under a different enable
(``tests/cases/scan_inputs/functional_use.v``). ``-through`` serves both the
top, where the partition's pin ends the path, and flat timing, where the path
runs on to the flop inside: with ``-to``, flat timing still reported the hop
(1.91 ns of slack at the first scan flop's SCD, no SPEF), with ``-through``
it reports none. Hold stays checked in both modes.

Testbench
---------

With the parameter in place, ``signoff run signoff/spike_router.toml --only
lock,design,bench,coverage,mutants`` passed: bench 16 of 16, coverage, and
mutants with the three survivors of the earlier runs (``rtl/ahb_slave.sv:78``,
``rtl/secded_decoder.sv:25``, ``rtl/lookup_table.sv:139``).
