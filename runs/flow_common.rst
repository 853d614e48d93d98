Flow code shared by both levels
===============================

Commit 358fde2 moved the flow code that both levels repeated, as
``duplicates`` listed it in ``flow/``, to ``flow/common``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Shared code
     - Where the levels had it
   * - ``prepare_netlist`` (``edits.tcl``)
     - head of both floorplan stages: ABC's buffers removed, a tie cell for
       each tie load
   * - ``join_supplies``
     - head of both grid stages: the cells' and SRAMs' supply pins on VDD and
       VSS, one domain
   * - ``check_scan_inputs``
     - end of both scan chain stages: no scan flop left with an open scan
       input (the partition's stage now stops with the top's message,
       ``FLW-0061``)
   * - ``repair_tree_timing``
     - both clock tree stages: setup, then hold repair, then legalization
       (the top adds ``-skip_last_gasp``)
   * - ``legalize_changed``
     - both routed repair stages: only the changed cells are legalized,
       every other placed cell held in place
   * - ``clock_path_points`` and ``clock_chain``
     - the partition's early bank clock branch and the top's memory branch:
       buffers at equal stages along an L from the start to the pins
   * - ``clock_buffer_ahead``
     - the top's clock tree stage, three times (the partitions' clock-pin
       buffers, the memory branch's delay cells and the clock gates'
       balance buffers): a clock buffer and its net put ahead of one sink
   * - ``partition_abstract`` (``abstract_pins.tcl``)
     - the partition's placed and routed view stages: the abstract without
       its TopMetal1 obstruction. The two stages are now one script,
       ``flow/link_partition/views.tcl``, which checks the routed abstract's
       obstructions as before
   * - ``stage.mk`` with ``STAGE_TOOL=sta``
     - ``flow/common/sta_stage.mk``, a copy of ``stage.mk`` with OpenSTA in
       place of openroad, now removed

Every stage of both levels reads the changed files, so the whole flow runs
again after the move. The move keeps each database edit in its order (the
nets' pin lists and the cells' names come out the same), so the layouts must
not change.

Partition, working build
------------------------

``make final-partition views-partition THREADS=8`` reran every stage from the
floorplan to the views (22 minutes). Compared with the files of release 1.0:

- the DEFs written after global placement, scan stitching, the port buffers
  and detailed placement, and the final DEF, are the same byte for byte;
- the final netlist, the three timing views and the abstract LEF are the same
  byte for byte;
- the clock tree report, the scan chain report and the six routed timing
  reports (both modes, three corners) are the same byte for byte, among them
  ``timing: func slow setup WNS 0.053 ns``;
- the logs of the clock tree and global route stages give the same lines.

Of the stage databases (``.odb``), all but two are the same byte for byte;
those after global route and after the ECO differ in their bytes, while
every DEF, netlist and report written from them is the same. The partition's
signoff figures are therefore those of release 1.0.

Both levels, clean checkout
---------------------------

A fresh clone of 358fde2 with an empty build folder then ran ``make signoff
THREADS=8`` (``runs/spike_router/clean_checkout.rst``). Its partition's final
DEF and its top's final DEF are release 1.0's byte for byte, and::

   SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS spike_router: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: 12 passed, 0 failed
   own checks: 9 passed, 0 failed
   handoff: 15 passed, 0 failed
   signoff: make signoff ends with status 0

The top's figures equal release 1.0's record (setup +0.127198 ns, hold
+0.031546 ns, 55.086 mW, 30,544 placed cells), so the move changed no
figure at either level.
