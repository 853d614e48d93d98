Exit criteria
=============

The specification closes the block on three criteria, and the hand-off on a
fourth: every target met at both levels on the new memory release, no netlist
or DEF that instantiates the withdrawn 1024x64 macro, the sustained workload's
latency and throughput, and a hand-off package that matches the signed-off
database. The table gives each with its evidence as it stands. "First pass" is
the top's routed layout and whole signoff run at commit 0a77d55, before the
spine stage. No top with the spine stage has been routed, so every top figure
after routing is from the first pass.

.. list-table::
   :header-rows: 1
   :widths: 24 40 26 10

   * - Criterion
     - Evidence
     - Run
     - Status
   * - Router clock 118 MHz, setup at slow with OCV, hold at slow and fast,
       partition
     - setup +0.053 ns, hold +0.035 ns, every mode and corner, extracted
       parasitics
     - partition signoff, SIGNOFF PASS, repeated from a clean checkout of
       9f187ae (``runs/link_partition/clean_checkout.rst``)
     - closed
   * - Router clock 118 MHz, top
     - first pass setup -1.136 ns at slow (926 endpoints), output hold
       -0.024 ns at typical. With the spine stage not routed: global route
       -0.774 ns at slow after repair (an estimate on estimated wires)
     - first pass signoff (``runs/spike_router/signoff.rst``),
       ``runs/spike_router/global_route_spine.rst``
     - open
   * - Fabric clock 50 MHz, asynchronous, 600 ps and 50 ps uncertainty
     - timed in the same slack checks as the router clock. The partition has
       no fabric logic. The first pass's worst misses are all on the router
       clock, but its slack check failed as a whole
     - as above
     - open at the top
   * - Both levels together (flat timing)
     - first pass setup -1.468 ns, hold -0.172 ns at slow
     - own check ``flat-timing``, first pass
     - open
   * - Modes: functional, scan shift at 25 MHz
     - both modes timed at every corner. Partition met. First pass flat shift
       setup +4.483 ns at slow, hold -0.172 ns
     - partition signoff; own check ``flat-timing``, first pass
     - closed at the partition, open at the top
   * - Full scan and clock gating
     - 8 chains of 321 to 322 flops a partition; 9 chains in the block, 1,565
       to 1,570 and 97 flops, shifted end to end in simulation. Every gated
       register shifts through the gate's test enable
     - own check ``scan-chains`` on the first pass's final netlists
     - closed on the first pass, to repeat on the spine stage's netlist
   * - Port budgets: link 3.0 ns, local 3.8 ns, AHB-Lite 10 ns
     - the constraints give these budgets against the mean clock arrival, and
       signoff's ``sdc`` check finds them no easier than the specification's.
       Timing against them is part of the slack rows above
     - ``sdc`` check in both levels' signoff runs
     - closed as constraints, open as timing at the top
   * - Partitions start at 52% utilization, channels at most 30 um
     - 51.8% at the start (1,536.96 x 780 um), channels 20.16 um
     - floorplan stages (*Spike router plan*, Floorplan as placed), floorplan
       check in CI
     - closed
   * - Outline fixed at RTL freeze, 6:1 strip
     - 7,020 x 1,170 um, locked as ``die_area_um2`` goals at both levels
     - ``signoff lock``, partition signoff goals
     - closed
   * - Layers: partitions route signals on Metal1 to Metal5, the top up to
       TopMetal1, TopMetal2 carries only power
     - routing check clean at both levels, TopMetal2 spacing (TM2.bR) met
     - both signoff runs, own check ``tm2-spacing``, first pass
     - closed on the first pass
   * - Grid within the technology LEF's DC current limits
     - worst segment of the top at 25% of Metal1's limit
     - own check ``current-density``, first pass
     - closed on the first pass
   * - Static IR drop at most 3% per rail (1.5% a level)
     - partition 0.06%; first pass top 2.82% on VDD, over its 1.5%. With the
       grid rebuilt on the first pass's layout, 0.116% on VDD and 0.110% on
       VSS (not a full flow run)
     - partition signoff; first pass signoff ``ir``; *Spike router plan*,
       Rows under the partitions
     - open
   * - Slew, capacitance and fanout within Liberty's limits
     - partition clean; first pass top over on 135 pins (slew), 65 pins
       (capacitance) and 2 clock roots (fanout)
     - both signoff runs
     - open at the top
   * - DRC, LVS and antennas clean
     - clean at both levels. The kit's density rules were not run at either
       level
     - both signoff runs, first pass
     - closed on the first pass, density not run
   * - No netlist or DEF at any level instantiates the withdrawn 1024x64
       macro
     - absent from both levels' synthesized netlists, the final netlists and
       every final DEF; the platform set-up removes it from the kit's views
       and fails if any view still names it
     - ``scripts/check_withdrawn_macro.py`` at synthesis and after routing
       (``build/*/reports/6_1_final_withdrawn.txt``), first pass top and
       current partition
     - closed on the first pass, to repeat on the routed spine stage
   * - Sustained workload: uncontended latency at most 9 cycles, wait bound 0
     - 8 cycles for every pair to a link, 7 for every link to local (all 20
       pairs printed)
     - bench run ``workload``, commit c562b7c, with the spine stage
     - closed
   * - Sustained workload: one event per cycle per output
     - 5.000 events per cycle over the five outputs, 590 M events/s at the
       8.474 ns period
     - bench run ``workload``, commit c562b7c; first pass signoff goal
     - closed
   * - Hand-off package matches the signed-off database
     - the match check (``scripts/check_handoff.py``) is written and is seen
       failing on a moved pin and a stale GDS; it passes on the first pass's
       package against that run. No top is signed off, so no package matches
       a signed-off database. The first pass's Liberty views are optimistic
       against flat timing by up to 457 ps at slow on the link outputs (no
       on-chip variation in the views, and the partitions' clock placed
       early)
     - ``make handoff`` and ``make timing-model`` on the first pass
     - open
