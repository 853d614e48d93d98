Design review
=============

Each row is a fault found in the plan, first those of the design review (R1
to R13), then those of the review of the spine stage (R14 to R17) and of the
metal-only change of release 1.3 (R18 to R22), and then the project's own
findings (P1 to P46), with the fix and the test or run that covers it. The
spine stage was reviewed in the same way as the plan, cycle by cycle, and no
serious fault was found in it. The release 1.3 review read a first draft of
that change against release 1.2 and found five faults, and the draft's change
(a steer mask that never names a dead destination) was replaced by the
ECC_STATUS first-error change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A one-per-cycle stream from link1 to link3 reaches an empty slot while
       the previous event is still its head and pops in that cycle. Placed
       behind it, every event spends two cycles in the slot, and with a spine
       stage and a closure stage the latency becomes 10.
     - serious
     - An arriving event goes straight to the head when it is the slot's
       earliest event after this cycle's pop.
     - Murphi cycle model, no bubble (passes); bench run workload, latency
       7 cycles at one event per cycle (passes)
   * - R2
     - Heads at 0 and 16,384, or at 0, 10,923 and 21,846, have no head earlier
       than all the others. The grant is zero, the merge never pops, its
       credits run out and every source that feeds it stalls.
     - serious
     - The window is stated as shorter than 2^14, and with no earliest head
       the lowest occupied slot is taken.
     - Murphi cycle model, grant in the cyclic case (passes); bench run
       merge_order, both cases (passes)
   * - R3
     - After a router reset link2 is disabled while local table entries still
       name it. Local's slot in link2 fills, the all-at-once launch waits, and
       ``local_rx_ready`` stays low for every destination until the next
       reset.
     - serious
     - Disabled destinations are cleared from the mask at E4 and counted, and
       a disabled output's merge drains its heads and returns the credits.
     - bench run disable, each output disabled in mid-traffic with exact
       counts (passes); Murphi cycle model, disabled output (passes)
   * - R4
     - In shift the reset retiming registers are scan flops, so the first 0
       shifted through one clears a whole partition and the chains lose their
       contents.
     - serious
     - ``test_mode`` bypasses the synchronizers and retiming registers where
       each reset enters its flops, in the top and in every partition.
     - own check ``scan-chains``: random bits and runs of zeros and ones
       longer than the longest chain shifted end to end through every chain
       of both levels' final netlists, the reset retiming flops among them
       (passes in release 1.3's clean run)
   * - R5
     - A fabric reset after the router has caught a request clears the held
       address and data, and the router writes zero at address 0. A router
       reset after the acknowledge crossed clears the read data, and the AHB
       side returns OKAY with wrong data.
     - serious
     - The held address, data and write registers and the read-data register
       have no reset. An access in flight ends with OKAY or ERROR as
       specified, and a write is performed as issued or not at all.
     - bench runs router_reset, fabric_reset and both_resets, each reset in
       every cycle of a table write and a table read (pass)
   * - R6
     - Local sends A (timestamp 100, delay 20, so 120) and then B (101,
       delay 0) to link0. A first-in first-out slot releases 120 before 101
       although both are present and no wait applies.
     - serious
     - Each slot is kept sorted by insertion, so its head is its earliest
       event.
     - bench run merge_order, mixed delays from one source (passes); Murphi
       cycle model, release order (passes)
   * - R7
     - A partition of 1,570 x 750 um at 52% leaves 312,100 um\ :sup:`2` for
       cells after the two SRAMs. The plan's 3,500 scan flops take
       222,300 um\ :sup:`2`, which leaves 7.2 um\ :sup:`2` for each of the
       other 12,500 cells, less than a ``sg13g2_nand2_1`` (7.26 um\ :sup:`2`).
     - serious
     - Partitions of about 1,615 x 780 um and a block of about
       6,580 x 1,100 um, derived again from the first synthesis; frozen at
       1,536.96 x 780 um and 7,020 x 1,170 um (plan, RTL freeze).
     - floorplan check in CI, utilization 51.9% (passes); cell counts of the
       first synthesis, recorded in the plan
   * - R8
     - The SRAM input hold at slow is 0.85 to 1.07 ns against about 0.45 ns
       of flop clock to output, so about 140 inputs on each of ten macros
       miss hold at slow by 0.45 to 0.75 ns.
     - serious
     - Every macro is clocked about 1 ns early by planned useful skew, which
       also lengthens the read path.
     - signoff slack, setup and hold at slow and fast on the routed layouts
       of both levels (release 1.3: partition hold +0.048 ns, top +0.031 ns);
       own check ``flat-timing``, 12 of 12 (passes in release 1.3's clean
       run)
   * - R9
     - Counted handshake to handshake the latency is 7 cycles, not 6, so only
       2 cycles are in reserve.
     - minor
     - The plan states 7 cycles and a reserve of 2.
     - bench run workload, latency 7 cycles (passes)
   * - R10
     - The local path was drawn with a map stage, although only the
       partitions have a map.
     - minor
     - The local path has no map, and its table mask passes unchanged.
     - bench runs steering and ahb, the local window has no map or DEAD_MASK
       (pass)
   * - R11
     - Metal3 is blocked over the whole SRAM, and repeated Metal3 costs about
       0.55 ns a mm, too slow for 5 mm buses.
     - minor
     - Long buses run on Metal5, and Metal3 only beside and below the top's
       SRAMs.
     - own check ``flat-timing`` on the routed top with its four partitions,
       the bus paths among them, 12 of 12 (passes in release 1.3's clean
       run; worst setup +0.141 ns, a path inside the partition)
   * - R12
     - The top's grid had no horizontal layer to cross its SRAMs' Metal4
       supply pins, so the macros were not connected.
     - minor
     - Metal5 straps are added over the top's SRAMs.
     - signoff ``grid`` and ``ir`` at the top (pass in release 1.3's clean
       run, top drop 0.072%); own check ``ir-sum``, 0.142% over both levels
       (passes)
   * - R13
     - The size breakdowns did not add up to 16,000 a level and left out the
       local skid, launch queue, credits and spine repeaters.
     - minor
     - The lists are corrected, and ``MERGE_DEPTH`` is set from the first
       synthesis.
     - cell counts recorded in the plan with their run (plan, cell counts:
       16,578 at the partition's synthesis of commit 4442f54)
   * - R14
     - The plan placed the insertion at E5, and gave link to local 7 cycles
       and a credit loop of 4. With the spine stage both figures depend on
       whether a merge's sources pass a spine register, and one worst-case
       figure hides a pair that is one cycle longer than stated.
     - minor
     - The specification gives latency and credit loop for each source and
       destination pair (8 and 6 cycles to a link, 7 and 5 to local), and the
       bench reports the worst latency of each pair beside
       ``FIGURE latency_cycles``.
     - bench run workload, ``FIGURE pair_latency_<src>_<dst>`` for every
       pair, each at most 9 (passes: 8 to a link and 7 to local for every
       pair, in the signoff runs' bench and the power split's workload run of
       release 1.3)
   * - R15
     - A spine register beside a partition's ``bus_in`` pins, clocked by the
       top's tree, launches at the fast corner about 0.3 ns after its edge.
       The partition's flops take the clock later than its pin, because its
       SRAMs are clocked about 1 ns early, and the partition was signed off
       with a minimum input delay of 0 there. Hold is met only if the top's
       tree clocks the spine registers no later than the pin by more than
       that margin.
     - minor
     - The top's tree balances the spine registers against the partition's
       clock latency in its view, and hold is checked across the boundary.
     - own check flat-timing, hold at fast and slow across the partition
       boundary, and signoff hold on the routed top (pass in release 1.3's
       clean run: flat hold +0.031 ns at slow and +0.032 ns at fast, top
       hold +0.031 ns)
   * - R16
     - The minimum reset lengths were not derived again for the spine stage.
       A router-side write to ``u_link0`` is in flight when a fabric reset of
       the old derived length asserts, and an AHB write starts in the first
       cycle after it ends. The old write's acknowledge comes two router
       cycles later than before and is taken as the new write's, which ends
       OKAY and is never performed.
     - minor
     - Both lengths are derived again with the spine registers (96.9 ns for
       the router reset, 153.2 ns for the fabric reset, 213.2 ns once the
       slave took the reset through a synchronizer (P31), 320 ns kept), and
       after a reset the slave raises a request only once its synchronized
       acknowledge is low.
     - bench runs router_reset, fabric_reset and both_resets at the minimum
       length, with an access in the first cycle after each reset (pass in
       both signoff runs' bench and gate simulation, release 1.3)
   * - R17
     - Emptying the two rows under the partitions to cure their IR drop
       removes the only place for the link ports' hold cells. The output hold
       at ``link3_tx_data[10]`` must be fixed on the nets from the
       partition's south pins to the block's south pins, which cross only
       those rows, and the next rows are in the channels up to 800 um away.
     - minor
     - The rows keep their cells and get their own feed, the TopMetal2 pair
       along the gap (see P16).
     - signoff ir and slack on the routed top, outputs included, and own
       check ir-sum (pass in release 1.3's clean run: top drop 0.072%, setup
       +0.226 ns, hold +0.031 ns)
   * - R18
     - The router does not reroute only the changed nets. A plain detailed
       route after an incremental global route also moves neighboring wires
       and the clock trunks, so untouched layers change, the ``frozen`` layers
       check fails, and the partition's clock insertion moves under an
       unchanged top.
     - serious
     - Every other net is held as a special net in a scratch session read
       from the DEF, and only the patch's nets are routed there and written
       back into the patched database (``flow/common/metal_route.tcl``,
       ``metal_wires.tcl``). The partition's views are compared with release
       1.2's (``scripts/compare_views.py``).
     - signoff ``frozen`` at both levels with Via3 to TopMetal2 kept; final
       DEFs equal release 1.2's outside the patch's five nets a level; views
       comparison, clock insertion equal at every corner (working build,
       ``runs/release_1_3.rst``); the GDS XOR by layer
   * - R19
     - The flow would build release 1.3 anew instead of patching release 1.2.
       The top's stages hash the partition's views and both levels synthesize
       the changed RTL, so a clean ``make signoff`` would synthesize, place
       and route both levels again. With the RTL changed in place, nothing in
       the tree rebuilds release 1.2, and no record gives its final files'
       checksums.
     - serious
     - The tree keeps release 1.2's RTL, bench and model, and release 1.3's
       changes are one patch, ``eco/release_1_3.patch``, applied to a copy.
       The tape-out manifest of release 1.2 (``eco/release_1_2.sha256``) is
       checked by ``make check-release-1-2`` before the patch is applied, and
       the patch stages start from release 1.2's final databases.
     - ``make check-release-1-2`` (8 of 8 files equal, in the working build
       and in release 1.3's clean run); ``frozen`` at both levels; release
       1.3's clean-checkout ``make signoff``, both levels SIGNOFF PASS
       (``runs/spike_router/clean_checkout.rst``)
   * - R20
     - Fill is redrawn over whole layers. The keep-out follows setup paths
       under 0.4 ns and the fill script draws whole layers, so a patched path
       that falls under the threshold moves fill on layers that the patch
       never uses, and those masks change too.
     - serious
     - Release 1.3 keeps release 1.2's fill and removes only the fill shapes
       that the patch's new wires need room from
       (``flow/common/eco_fill.py``); fill timing on the patched databases
       decides whether the keep-out still holds.
     - GDS XOR by layer at both levels: only Metal1 to Metal3 and Via1 and
       Via2 differ, fill on every other layer unchanged; ``make
       eco-fill-timing``, 6 of 6 at each level and 12 of 12 flat with the
       fill tied to ground (both pass in release 1.3's clean run)
   * - R21
     - The first draft's change had a weak reason and a side effect.
       Unsteered reticles still send copies to a dead output, and one
       PORT_ENABLE write already stops all traffic to it. With the port
       disabled, the change would have moved a steered copy's count from
       DISABLED_DROPS to ZERO_MASK_DROPS. The draft also placed the change
       beside the worst path, which ends at the lookup's ``result_mask``
       register and does not pass through the steering.
     - serious
     - The release makes the ECC_STATUS first-error change instead, which
       moves no other register.
     - bench run ``test=errors,ecc_first``, failing on release 1.2's RTL
       and passing on release 1.3's (``runs/release_1_3_function.rst``)
   * - R22
     - A ``dont_touch`` cell takes no new connection, so the spares that the
       patch uses must lose it. An antenna diode is a new cell. The
       specification had no change section, and the bench's scoreboard is a
       second model to change beside the Python model.
     - minor
     - The edit stage lifts ``dont_touch`` from the spares it takes alone;
       the route stage mends an antenna break with jumpers only and stops on
       any that remains; the specification gains a change section; both
       models change.
     - edit stage log (one spare a level taken, the rest kept
       ``dont_touch``); route stage, no antenna break at either level;
       ``make eco-model-test`` and the bench
   * - R23
     - A shorter tree breaks hold at the banks' inputs: their early branch
       cannot get earlier, and their input hold (1.07 ns for ``A_DIN`` in the
       slow view) is met only by its lead over the flops.
     - serious
     - The flops that drive and capture the banks keep their arrival at
       least 0.87 ns (slow) and 0.30 ns (fast) after the banks'. Each level's
       tree stage checks that lead and stops below it
       (``flow/common/bank_lead.tcl``); a candidate's estimate counts its hold
       cells.
     - the tree stage's bank-lead lines, seen failing on release 1.2's tree
       stage (0.786 and 0.278 ns) and passing on every release 1.4 candidate
       (``runs/link_partition/clock_tree_power.rst``); signoff hold at slow
       and fast on release 1.4 is open until its signoff runs
   * - R24
     - The clock-pin slew target contradicted itself: 150 ps at typical,
       held at every corner, would have needed stronger leaves than release
       1.3's.
     - serious
     - The limit is signoff's, 150 ps at typical at register clock pins,
       reached through the flow's 0.2 ns target at slow, which the sizing by
       level holds at each buffer's sinks.
     - the tree stage's sizing report and the candidate table (s8: 0.139 ns
       at typical at the tree stage); signoff's clock slew on release 1.4 is
       open until its signoff runs
   * - R25
     - Sizing down collides with the fill keep-out: paths sized into the
       band under 0.4 ns take fill away from Metal2 (35.60% against 35%), and
       paths just above it get fill that can cost them 0.44 ns.
     - serious
     - The routed repair sizes a cell down only while every path through it
       keeps 0.84 ns, the threshold plus the largest fill loss seen
       (``flow/common/size_down.tcl``); density and fill timing gate every
       candidate.
     - the first routed repair's line at each level (release 1.2's routed
       partition: 601 of 761 candidate cells sized down at 0.84 ns); signoff
       DRC with the density rules and ``make fill-timing`` on release 1.4 are
       open until its runs
   * - R26
     - Power at the tree stage did not predict the routed figure, since
       repair at global route sized up on a pessimistic estimate and the top's
       drive round put ``sg13g2_buf_16`` on every slow clock net.
     - serious
     - The global route's wire estimate is calibrated against extraction
       first; the tree-stage estimate is calibrated on release 1.3's tree
       stage and final figures (``scripts/power_estimate.py``); the drive
       round steps a driver up one size; a candidate is accepted on its
       routed signoff ``power_mw``.
     - ``runs/power_estimate.rst`` (release 1.3's tree stages give back
       8.509 and 22.01 mW); the estimate against the routed figure for release
       1.4 is open until its trial is routed
   * - R27
     - Signoff's partition run measures ``u_link0`` alone, and the top's own
       share in signoff's terms is the top's run less four partition runs.
     - minor
     - ``make power-split`` holds every partition instance to 7.7 mW, and the
       top's share is stated as the top's run less four partition runs.
     - ``make power-split`` on release 1.4, open until its layouts exist
   * - P1
     - A map entry with ``steer`` set replaced the whole table mask. An event
       from a steered reticle whose table mask named link1 and local, with
       only link2 dead, lost its link1 and local copies to the steer mask.
     - serious
     - DEAD_MASK names the dead destinations. Only when the table mask names
       one of them does the mask become ``(mask & ~DEAD_MASK) | steer_mask``,
       so only copies bound for a dead destination move.
     - bench run steering (passes)
   * - P2
     - An asynchronous router reset that lands just after a macro's clock
       edge clears the registers behind its address and data inside the
       macro's hold window, and a table entry is corrupted although tables
       must survive a router reset.
     - serious
     - The registers that drive SRAM inputs are cleared synchronously, from a
       retimed reset whose assertion is itself synchronous, so the paths are
       timed.
     - bench run router_reset, table contents after a reset in every cycle
       of a table write (passes); signoff slack, setup and hold at the SRAM
       pins among every endpoint at slow and fast (passes at both levels in
       release 1.3's clean run)
   * - P3
     - A slot holds 0 and 10,923 when 21,846 arrives. With cyclic timestamps
       the new event has no place both after every earlier entry and before
       every later one, and the insertion overwrote an entry.
     - serious
     - An event is inserted before the first entry that it is earlier than,
       or at the tail, and that entry and every one behind it shift back.
     - Murphi cycle model, cyclic insertion (passes); bench run merge_order
       (passes)
   * - P4
     - It was undefined whether the merge wait restarts after each release.
       If it does, a silent source named in SOURCE_MASK throttles the output
       to one event per wait bound.
     - serious
     - Each slot has its own wait count, which persists across releases and
       clears only when that source delivers an event.
     - Murphi cycle model, wait bound (passes); bench run merge_order, a
       silent source with WAIT_BOUND set (passes)
   * - P5
     - When a port is disabled, up to two events already in its output stage
       were discarded without being counted, so software could not account
       for every copy (found by the Murphi cycle model).
     - minor
     - DRAINED counts the events taken from the output stage as well as the
       popped heads, so every copy is issued, in DISABLED_DROPS or in
       DRAINED exactly once.
     - bench run disable, issued plus DRAINED plus DISABLED_DROPS equals the
       copies formed (passes); reference model test
   * - P6
     - At ``MERGE_DEPTH`` 16 the first synthesis gave 24,632 cells a
       partition and 23,487 for the top, 50% over the plan, which would have
       widened each partition to about 1,873 um.
     - serious
     - ``MERGE_DEPTH`` is set to 8, the nearest to 16,000 cells (16,578 and
       15,568). The credit loop of 4 cycles still gives one event per cycle.
     - bench run workload at depth 8 (passes); flow target synth-partition
   * - P7
     - The specification gave exact wait-state counts for router-domain
       transfers, but a table commit took 6 instead of 7 wait states at some
       phases of the two asynchronous clocks.
     - minor
     - The specification gives upper bounds and allows one wait state less,
       since the crossing's latency depends on the clocks' phase.
     - bench run ahb (passes)
   * - P8
     - With ``scan_en`` and ``test_mode`` held by case analysis in the flow,
       the scan enable of 3,629 flops was never buffered and reached 43.7 ns
       of slew.
     - serious
     - The implementation flow reads the functional SDC with both inputs
       free, so they are buffered and repaired; signoff's SDC still holds
       them by case analysis.
     - partition placement, slew and fanout clean (passes)
   * - P9
     - In gate simulation from a random start, registers behind a closed
       clock gate were never cleared when their reset was already low at time
       zero, and partition registers read non-zero after reset.
     - serious
     - The clock gates of reset registers open while ``rst_n`` is low.
     - signoff gatesim at the top (to be rerun on the new netlists)
   * - P10
     - The slot overflow assertion fired in gate simulation from random
       power-up state before reset, since credits bound the occupancy only
       from reset.
     - minor
     - The assertion is removed; overflow is ruled out by the credit
       protocol.
     - Murphi message model, no overflow and credit conservation (passes)
   * - P11
     - The scan outputs come from lockup latches that open at the falling
       edge, so with the spine budget of 6.5 ns they missed functional setup
       by about 4 ns.
     - minor
     - The functional budget of the scan outputs is 1.0 ns at both levels.
     - signoff slack on the routed partition, every mode and corner (passes)
   * - P12
     - Seven of the partition's eight scan chains end on flops without reset,
       so their scan outputs are unknown after reset in the four-state run.
     - minor
     - The stitching script ends each chain on a flop with reset.
     - own check four-state on the final partition netlist inside the top's
       synthesized netlist (``make -f scripts/checks.mk four-state-partition``:
       3 passed, 0 failed)
   * - P13
     - The top's global route did not converge after the clock tree: the tree
       builder gave its 661 nets double width and spacing, and the router took
       the rule off one net per ten rounds of rip-up.
     - serious
     - The top's tree is built with ``-apply_ndr none``; the route then ends
       in about five minutes.
     - top stage ``5_1_global_route`` (ends; its overflow is recorded in
       runs/spike_router/global_route.rst)
   * - P14
     - The top's lockup latches stood at the end of each top segment, in the
       spine, and drove the long wire to ``u_link0``'s scan inputs in the half
       cycle after the falling edge: -0.53 ns of setup after the clock tree.
     - serious
     - Each latch stands beside ``u_link0``'s scan input, so that the long
       wire runs ahead of it, where the path has a whole cycle.
     - top clock-tree report and signoff slack in both modes
   * - P15
     - The top's chain 8 (the fabric domain) ends on a flop without reset, so
       ``scan_out[8]`` is unknown for about 40 ns after the resets rise in
       the four-state run on the final netlists (23 samples).
     - minor
     - Open: the top's stitching script must end chain 8 on a flop with
       reset, as the partition's does. The layout was not rebuilt for it.
     - own check four-state on the final netlists (fails, listed in
       signoff/pending)
   * - P16
     - The first grid did not feed the two rows under the partitions from the
       channel straps at all. Its TopMetal1 keep-out under the partitions
       stopped every strap at the lowest TopMetal2 strap, so the rails in the
       gap were fed only at the block's two ends, and the drop rose linearly
       to 33.9 mV near x = 3,000 um. The routed top dropped 2.82% on VDD and
       1.96% on VSS there, against 1.5%.
     - serious
     - A TopMetal2 pair runs along the gap (VDD and VSS, 4.67 um wide, 2 um
       apart), and every TopMetal1 strap position, 129.76 um apart, reaches
       down to it and joins the rails through a via stack. The derived feed
       pitch is at most 247 um (plan, Rows under the partitions).
     - signoff ir on the previous routed layout with only the grid rebuilt,
       0.116% on VDD and 0.110% on VSS (not a full flow run); signoff ir on
       the routed top (passes in release 1.3's clean run, 0.072%)
   * - P17
     - The routes in the top's bus band run side by side for hundreds of
       microns, so extraction finds far more coupling than global routing's
       estimate: the local merge's slot compares miss setup by 1.136 ns at
       slow after three repair attempts.
     - serious
     - Open: keep the local merge's slots in a region beside the local port,
       and estimate the band's wires from this layout's own extraction.
     - signoff slack and own check flat-timing on the routed top (fail,
       listed in signoff/pending)
   * - P18
     - The testbench's credit-loop case measured a loop one cycle longer than
       specified, since the first pass: 5 instead of 4 cycles before the
       spine stage, and 7 to a link and 6 to local with it, instead of 6 and
       5. The launch stage registers ``credit_in`` before it adds a pulse to
       its count, and the specification and models left that register out.
     - minor
     - The specification, the reference model and both Murphi models state
       the loop with the ``credit_in`` register, 7 to a link and 6 to local.
       ``MERGE_DEPTH`` 8 still covers 7, so one event per cycle holds. The
       RTL is not changed.
     - bench run disable, credit-loop case at every output (passes);
       ``make model`` and ``make model-test`` (pass)
   * - P19
     - The flow's typical SPEF held 1/1.12 of the nominal capacitance at both
       levels. The extractor scales by the ratio of a new corner factor to
       the last one that it was given, even after extracting afresh, so the
       typical pass (factor 1.0) followed the slow one (1.12). The slow and
       fast files were right. The typical timing views and the typical hold
       repair therefore saw 11% too little wire capacitance.
     - minor
     - ``flow/link_partition/extract.tcl`` sets the factors back to 1 after
       each corner. The partition's routed layout came out identical, its
       typical SPEF rose from 193.17 to 216.35 pF (nominal) and its typical
       view was rewritten. Signoff extracts on its own and was not affected.
     - total capacitance of each corner's SPEF against a plain extraction
       (``runs/link_partition/clean_checkout.rst``)
   * - P20
     - The tree builder balanced each clock gate's clock pin like a
       register's, so the registers behind the top's 31 router clock gates
       came out 0.29 ns early to 0.24 ns late against the others. The local
       merge's gated slot heads then launched up to 0.735 ns after its ungated
       output stage captured, at global route.
     - serious
     - After the tree, each gate gets buffers ahead of its clock pin when its
       registers are early and an earlier tap of its branch when they are
       late, to within 0.18 ns of the mean.
     - ``runs/spike_router/clock_tree_spine.rst``; the top's flow run from
       commit 4456b93 (global route)
   * - P21
     - The resizer split the top's reset net (about 3,000 sinks across the
       spine) into chains of its smallest buffer. The recovery check from the
       top's retiming register missed by 0.72 ns into the far spine registers
       and, once those lost their reset, by 0.86 ns into the local merge.
     - serious
     - The spine's data registers have no reset (as at the source's launch
       register), and every top net of more than 32 sinks gets a tree of
       eight-way buffers, built by halving its sinks, before repair
       (``flow/spike_router/fanout_tree.tcl``).
     - ``runs/spike_router/global_route_spine.rst``
   * - P22
     - Repair after the top's global route stopped inside the router: with
       drive and timing repair in one incremental session, an edge usage
       wrapped (GRT-0228, usage 65535), and with each in a session of its own
       the incremental route that ended the timing session left congestion
       that its few rounds did not clear (GRT-0116).
     - serious
     - Each repair runs in an incremental session of its own that may end
       congested, and every net is then routed again (15 s, no overflow). The
       routed repair ends its sessions the same way.
     - ``runs/spike_router/global_route_spine.rst`` (run of commit ba8f8b5)
   * - P23
     - Global route's estimate read the local merge's ten worst endpoints
       0.45 to 0.56 ns worse than the routed layout's extraction. On one path
       the data part was 7.5% slower on the estimate, because the top's wire
       table takes each layer's capacitance from the spine's long, coupled
       bus nets and global route applies it to every net.
     - minor
     - Both levels' global-route tables are fitted over every signal net of
       release 1.2's extraction (``scripts/fit_wire_rc.py``); the repeater
       spacing keeps the band's figures. The top's mean error on its worst
       100 endpoints fell from 0.279 to 0.182 ns pessimistic, and the
       partition's, which was optimistic, from 0.211 to 0.062 ns; the repair
       margins follow from the fitted error. The fix takes effect with
       release 1.4's layouts.
     - ``runs/link_partition/estimate_calibration.rst``,
       ``runs/spike_router/estimate_calibration.rst``; release 1.4's global
       route and routed slack once its trial is routed
   * - P24
     - The tree builder hangs the top's clock gates on the partitions' branch
       of the clock, which parts from the registers' delayed branch at the
       port. A path between a gated and an ungated register then shares no
       clock cell and takes the 5% derate on its whole insertion of about
       4 ns, with no reconvergence credit.
     - serious
     - The local merge's slots take the pop-last form (``rtl/merge_slot.sv``,
       ``POP_LAST``, top only): a pop selects the held entries shifted by
       one through one 2:1 multiplexer per bit, and the store gate opens on
       registers alone, which removes the gate enable from the pop loop.
       Global route after repair then read -0.353 ns (TNS -3.5 ns) against
       -0.907 ns (TNS -427 ns) on the same flow, the worst paths no longer in
       the local merge. Before that: moving the 17 gates onto the register tree after the tree lowered
       the skew from 0.610 to 0.444 ns but not the slack (-0.959 against
       -0.919 ns at global route), so it was not taken. The tree has 19 to 28
       levels from the port to a gate; a shallower tree for the top's
       registers is the next step. Once the scan hops were mended, the worst
       path of the routed top became a slot's store gate enable: the gate
       drives the slot's whole held array through buffers of at most eight
       sinks and is clocked 1.46 ns before the registers that launch its
       enable, which takes 7.4 ns at slow (-0.471 ns). The held entries follow
       at -0.36 ns on the loop from the held entries through the pop decision
       back into them, which no clock skew helps. Splitting the store gate per
       entry, or deciding pop a cycle ahead, changes ``rtl/merge_slot.sv``,
       which the partition shares; the parameter keeps the partitions'
       netlist as it was.
     - ``runs/spike_router/global_route_spine.rst``, Gates on the register
       tree; ``runs/spike_router/route_sizing.rst``, Sizing rounds;
       ``runs/spike_router/route_merge.rst``; ``tests/merge_slot_compare``
   * - P25
     - The scan hops from one partition's scan output to the next one's scan
       input miss setup by up to 0.923 ns in the top's functional mode at
       signoff, and by 1.119 ns at the partitions' first scan flops in flat
       timing. The scan flops' setup checks at SCD hold whatever ``scan_en``
       is, in the views and in the cells alike, so the functional
       constraints timed the hops at the half cycle, while the
       implementation flow bounded them at 20 ns as shift-only and never
       repaired them. The flow's final timing
       and signoff agree on the figure.
     - serious
     - The flow's bound on the hops is dropped, so that repair puts
       repeaters on them within the half cycle that the partition's scan
       budgets leave (1.0 ns for the wire). Global route then read them as
       met, but on the extracted wires of the route they missed again by up
       to 0.446 ns, because each partition's scan output drove up to 97 fF
       of wire to the first repeater from a weak cell inside (3.418 ns at
       slow against 2.73 ns at 1 fF). The routed repair now puts a buffer
       beside each partition output pin whose paths miss setup (14 scan
       outputs), which took the worst hop from -0.446 to -0.081 ns. The
       functional constraints now leave the hops' setup to the shift mode
       (``set_false_path -setup -through`` the partitions' scan inputs): each
       scan input reaches only the SCD pins of scan flops under ``scan_en``
       (own check ``check-scan-inputs`` on the partition's final netlist),
       and the functional mode holds ``scan_en`` at 0, so a hop carries no
       data there; Liberty's SCD check has no condition on SCE. The shift
       mode times the hops at 40 ns, and both modes keep their hold checks.
     - signoff slack of the routed top and own check flat-timing
       (``runs/spike_router/route_spine.rst``,
       ``runs/spike_router/route_sizing.rst``), own check
       ``check-scan-inputs``
   * - P26
     - The routed stages read the constraints before the extracted wires, so
       ``at_mean_arrival`` chose its reference register on estimated wires.
       On the top's first routed layout with the spine stage, the outputs'
       hold then counted from a register 0.19 ns earlier than signoff's, and
       the routed repair left 11 output hold misses on ``link3_tx_data``
       (-0.158 ns at slow) that signoff found.
     - serious
     - The routed repair and the final timing reports read the constraints
       through ``flow/common/extracted_sdc.tcl``, which reads the extraction
       first. On that layout the repair stage then read setup -0.923 ns
       (TNS -118.463 ns) and hold -0.152 ns at slow, against signoff's
       -0.923 ns (TNS -118.4 ns) and -0.158 ns, and its hold round mended
       the outputs with two buffers.
     - ``runs/spike_router/route_sizing.rst``, Repair on the extracted
       reference (P26)
   * - P27
     - The partitions' timing views give the insertion delay to the latest
       register inside (``max_clock_tree_path``: 1.949 ns at slow, 0.921 ns
       at fast), and the tree builder balances the top's registers against
       it. The partitions' registers lie on average 0.627 ns (slow) and
       0.309 ns (fast) before their latest one, so the top's registers came
       about 0.87 ns after the partitions' mean at slow. Signoff counts the
       top's port budgets from the mean of the top's registers alone, flat
       timing from the mean of all registers (at fast on the first routed
       layout with the spine stage: 1.706 ns for the top's 3,132, 1.390 ns
       for the partitions' 10,320), and the link ports' budgets, which the
       partition meets against its own mean, lose that difference at the
       top. Flat timing's input hold misses at the local skid (-0.090 ns at
       fast) and signoff's output hold misses on ``link3_tx_data`` both lie
       on this offset.
     - serious
     - The clock tree stage now reads a copy of the views whose insertion is
       that of the partition's mean register
       (``flow/spike_router/cts_views.py``). A second trial, from the third
       route's placement through the final stage, routed with no violation
       and passed flat timing in both modes at slow and fast (hold +0.024 ns
       at slow and +0.013 ns at fast, setup +0.053 ns), against hold
       -0.327 ns on the third route; setup +0.270 ns and hold +0.032 ns in
       the flow's own final timing. The layout of the changed flow, built
       by make, passed its whole signoff run and all twelve flat checks. The first trial, from the second route's placement, put the
       top's registers 0.646 ns earlier at slow (mean 3.295 against
       3.941 ns), left the partitions' mean 0.208 ns before the top's at
       slow and 0.037 ns after it at fast, and read -0.923 ns at global route
       after repair (-0.907 ns without it), with hold misses of -0.175 ns in
       the flow's three-corner session that a single-corner session did not
       show. Its detailed route left 38 nets over the antenna rule, and the
       route after their diodes kept 4 shorts, so it has no extracted
       figure.
     - ``runs/spike_router/route_sizing.rst``, Clock tree balanced to the
       partitions' mean; ``runs/spike_router/route_merge.rst``, second trial
   * - P28
     - The partition's floorplan stage derives the outline's width from the
       synthesized cell area at 52% utilization, while the outline is a
       locked limit (``die_area_um2``). Any change that grows the partition's
       netlist grows its outline past the limit and shifts the top's
       partition slots: the pop-last merge slot in all five merges gave a
       1,556.16 um wide partition (1,213,805 um\ :sup:`2` against
       1,198,828.8), which signoff's goals check failed.
     - serious
     - The partitions keep the old merge form, whose netlist is byte for
       byte the one before, so the outline stays 1,536.96 um. The floorplan
       stage now reads the frozen die area from the locked limits and stops
       when the outline that the netlist asks for lies outside it: on the
       pop-last netlist it stopped with "outline 1556.16 x 780.00 um is
       1213804.8 um2, outside the frozen 1198729 to 1198929 um2", and on the
       committed netlist it wrote the same database as before, byte for byte.
     - partition signoff of the trial and the floorplan stage's two runs
       (``runs/spike_router/route_merge.rst``, Partition with the pop-last
       form)
   * - P29
     - The partition's timing views are written with an ideal edge at
       ``clk_router`` (no driving cell, no input transition), and their arcs
       depend on the output load alone. In the top, the tree gave
       ``u_link3``'s clock pin a 0.485 ns edge at slow on the second route,
       through which the partition's first clock buffer took 0.253 ns
       instead of 0.087 ns: its registers came 0.18 ns later than the view
       says. On the signed-off mean-tree layout, ``make clock-edge`` (slow
       corner) reads slews of 0.13 to 0.60 ns at the partitions' first clock
       loads: ``u_link0`` and ``u_link3`` hang on leaf buffers
       (``sg13g2_buf_8``) 0.16 and 0.28 ns of wire away, and their
       registers' clocks come 0.16 and 0.21 ns later than the view's timing
       says (0.065 and 0.089 ns at fast). The top's implementation and its
       signoff read the views, so their timing at the partitions' boundary
       is off by that much; only flat timing sees it. The top's own timing
       model, written from the partition's view, was optimistic by up to
       208 ps for the same reason.
     - serious
     - The top's timing model is now written in OpenSTA from both levels'
       final netlists and parasitics (``flow/spike_router/views.tcl``), and
       is within 26 ps of flat timing at every corner
       (``make timing-model``). The clock tree stage now drives each
       partition's clock pin from an ``sg13g2_buf_8`` of its own beside the
       pin (commit 24158fc): on its trial the four edges are 0.13 to
       0.14 ns at slow and the views' error is 0.056 to 0.062 ns at slow and
       0.016 to 0.018 ns at fast (``runs/spike_router/clock_edge.rst``).
       The views are now written with the buffer's edge at ``clk_router``
       (0.122, 0.077 and 0.048 ns at slow, typical and fast, the means of
       the four buffers' output slews; commit 1c8e3e5): on the top built
       from them the views place the registers 0.002 to 0.013 ns late at
       every corner, and flat timing's setup margin at slow rose from
       +0.005 to +0.053 ns (the partition's own worst path).
     - ``make clock-edge`` (a report), ``make timing-model``
       (``doc/integration.rst``, Timing model), own check ``flat-timing``
   * - P30
     - The hand-off check compared the package's GDS with the one that the
       signoff run read, and printed the run's verdict, but passed whatever
       the verdict was: on the clock-pin trial, whose signoff run failed on
       its record alone, ``make handoff`` gave 15 passes.
     - moderate
     - The check's signoff item now fails unless the run that read the
       layout gave PASS.
     - own check faults: the small package with a report whose verdict is
       FAIL (``tests/cases/handoff/failed_run.json``) fails for that reason
   * - P31
     - The AHB slave took an address phase only while its own HREADYOUT was
       high, reset HREADYOUT to 0, and kept no record of a data phase across
       its own reset. A read of 0xCC04 in the first cycle after HRESETn,
       with HREADY from another slave, ended OKAY with HRDATA 0; a read cut
       by a fabric reset ended OKAY with 0 after it; a write so cut ended
       OKAY and was not done; and HREADYOUT was low throughout the reset.
     - serious
     - The slave takes every address phase that HSEL and HREADY offer. It
       takes ``rst_fabric_n`` as data through a synchronizer and has no
       asynchronous reset: in reset it drops its request, answers every
       transfer and any data phase that it holds with ERROR, and keeps
       HREADYOUT high otherwise. From the reset's third cycle the bus
       outputs follow from the bus inputs alone, so nothing from power-up
       survives a reset.
     - bench runs fabric_reset and ahb (HREADY from a default slave); gate
       equivalence of the slave's clock gates on release 1.3 with the mend
       (``tests/gate_equivalence/ahb_reset.patch``)
   * - P32
     - The hand-off SDC files were copies of the implementation constraints:
       they source the sign-off installation's helper, set every port delay
       through its procedure and branch on the flow's variables, so an STA
       session elsewhere stops at the first line.
     - moderate
     - Each mode's SDC is written by OpenSTA from the final database at the
       slow corner, in plain SDC (``flow/spike_router/handoff_sdc.tcl``).
     - ``make handoff``: a clean OpenSTA session reads each file, and its
       port delays equal the budgets; own check faults for a changed delay
       and for an SDC that sources the helper
   * - P33
     - The partitions set no transition limit, so their repair worked to
       Liberty's 2.507 ns, while the top held 0.75 ns for the same output
       merge.
     - moderate
     - Both partition modes set 0.75 ns, and the routed repair works to 90%
       of it. A third routed round repairs what the second round's reroute
       leaves: on the first layout that reroute took one net round the banks
       at 0.29 pF behind an ``sg13g2_buf_2``, 0.97 ns at signoff.
     - signoff electrical check of the partition
       (``runs/release_1_4_layout.rst``)
   * - P34
     - ``scan_en`` was held by case analysis in every mode and left free in
       the flow, so its net to every scan flop and clock gate was never
       timed.
     - moderate
     - The shift mode times ``scan_en`` with the tester's 10 ns at the top
       and 16 ns at the partition's pin, and the flow times it at the
       functional period so that it gets hold repair.
     - signoff timing of both levels in shift mode, flat timing in shift mode
   * - P35
     - The merge slot's overflow assertion had been removed after it fired
       from random power-up state before the first reset, although the bound
       that it guards depends on MERGE_DEPTH.
     - minor
     - The assertion is back, held off until the first reset has acted.
     - every bench run on RTL and in gate simulation
   * - P36
     - The flow's constraints set ``scan_en``'s delay against both clocks,
       which are asynchronous, so a fabric-launched ``scan_en`` into the
       router-clocked memories was timed in a 19 ps window (-4.5 ns at
       placement), and the placement repair spent itself there while the
       local merge's paths stayed 1.3 ns short.
     - moderate
     - The flow's delay against each clock times only that clock's
       registers (two false paths, flow only; signoff holds ``scan_en`` in
       the functional mode and times both clocks together in shift).
     - placed timing of the top (``runs/release_1_4_layout.rst``)
   * - P37
     - The top's clock buffers, sized by level to the smallest cell that held
       0.2 ns on the placement estimate, put an ``sg13g2_buf_4`` at the root
       of a net that routed at 0.42 pF; the routed top read setup -1.28 ns
       and hold -0.70 ns at slow among its own registers.
     - serious
     - The top keeps the tree builder's cells; only the partitions are sized.
     - routed and extracted timing of the top, signoff
   * - P38
     - The top's memories, clocked 1.0 ns ahead of the registers' mean, led
       the earliest flop round them by 0.287 ns at fast against the floor of
       0.30 ns, and a branch planned from a tap 0.25 ns ahead came up to
       0.26 ns late.
     - moderate
     - The advance is 1.1 ns and the branch is planned from a tap 0.5 ns
       ahead, with delay cells making up the rest.
     - the tree stage's lead check at slow and fast
   * - P39
     - The top's global route took 39 nets of the local lookup, the local
       merge and the router clock's tree down a channel between partitions,
       along the die's south edge and up another channel (``net4767``:
       4.49 mm for a span of 0.63 mm, 2.48 ns at slow), and the routed top
       read setup -2.94 ns and hold -1.03 ns at slow.
     - serious
     - The partitions' row gives north-south wires no routing capacity in
       every stage that routes the top (``flow/spike_router/routing_layers.tcl``);
       no top net has a pin inside it.
     - routed and extracted timing of the top, signoff
       (``runs/spike_router/route_row_detours.rst``)
   * - P40
     - The shift constraints set ``scan_en``'s delay against both clocks, so
       a change timed from the fabric clock's edge reached the router
       registers, whose edge comes about 4 ns later, before their last shift
       edge: signoff's shift mode read hold -2.670 ns at slow on about 3,170
       endpoints of the top of dfcde8c.
     - serious
     - ``scan_en`` is timed from the router clock's shift edge alone, and the
       integration notes ask the tester to switch it at or after that edge;
       the fabric registers meet that window at their earlier edge.
     - signoff timing of the top in shift mode
       (``runs/release_1_4_layout.rst``)
   * - P41
     - In test mode ``rst_router_n`` bypasses its synchronizer and reaches the
       router registers' reset pins, the clock gates and the partitions' reset
       pins directly, and the crossings check found 448 unlisted crossings in
       the shift mode.
     - moderate
     - A crossing entry of scheme ``other`` for the shift mode names the
       bypass, which the tester holds high while the chains shift.
     - signoff crossings of the top in shift mode
       (``runs/release_1_4_layout.rst``)
   * - P42
     - After the sizing and drive rounds the top of dfcde8c still missed
       setup by 0.862 ns: its worst path carried four of global route's hold
       cells (3.09 ns) with up to 1.19 ns of hold slack through them, one
       register sat on a 1.1 mm branch net of the tree (244 ps at typical),
       the drive round's buffers beside their drivers left 640 to 900 um
       nets at up to 1.69 ns, and the local merge's slot 3 clocked its store
       registers 0.72 ns before its arrival registers.
     - serious
     - Two finishing rounds (``flow/spike_router/eco_finish.tcl``,
       ``eco_skew.tcl``): a clock buffer beside each register pin over
       140 ps, a buffer halfway along each net over its limit, faster cells
       for hold cells on failing paths where 0.1 ns of hold stays, the clock
       drivers of gates whose registers miss setup swapped for useful skew,
       and resizing.
     - routed and extracted timing of each round, signoff of the top
       (``runs/spike_router/route_finish.rst``)
   * - P43
     - The partition's abstract leaves Metal1 to Metal5 open in strips inside
       its outline (4.98 um at its east edge, 1.295 um at its west edge), and
       the top routes there by the bus pins. The partition's fill, drawn
       before the top holds it, filled those strips without the top's wires,
       and the top's GDS of 629776e broke M2Fil.c, M3Fil.c and M4Fil.c at the
       ``u_link1`` and ``u_link2`` corner; the top's signoff DRC takes each
       partition as a macro, so no run checked it.
     - serious
     - The partition's fill reads the top's final DEF and keeps each layer's
       rule spacing from every top wire and via inside its outline. The
       abstract keeps its strips.
     - own check ``check-seam-drc``, the kit's two decks on windows round
       every partition outline, with two fault cases
       (``runs/spike_router/seam_drc.rst``)
   * - P44
     - Release 1.4's partition loads its clock pin with 0.087 pF at slow
       (its bank clock buffer and two leaf drivers, on its routed
       extraction), and the top's ``sg13g2_buf_8`` beside each pin switched
       at 0.088 ns mean at slow on the top of 7d93a1a, while the views still
       took the 0.122 ns that the buffers gave on release 1.0's layout:
       ``make clock-edge`` failed by 0.034 ns against its 0.010 ns bound.
     - minor
     - The views take the buffer's edge into that load from its Liberty
       tables, 0.088, 0.058 and 0.039 ns at slow, typical and fast
       (``flow/link_partition/clock_pin.tcl``).
     - ``make clock-edge`` (``runs/spike_router/clock_edge.rst``); not yet
       run on a layout built on these views
   * - P45
     - The top's views stage wrote ``write_timing_model``'s model in place
       and wrote the derated setup and hold figures into it only after a
       search over every input, and the reports had no prerequisite, so
       ``make signoff``'s parallel run of the hand-off and the reports could
       let the timing model read views still being written. Such a model has
       no derates and counts ``rst_router_n``'s bound with the clock
       latency. On 7d93a1a's layout the report failed on 377 and 370 arcs at
       typical and fast, ``rst_router_n`` worst at 2.49 and 1.71 ns, the
       pattern of an unfinished model: a small OpenSTA case with the kit's
       cells, run outside the tree and not kept, read the unfinished model
       optimistic on the reset by 1.43, 0.89 and 0.58 ns and the finished one
       within 0 ps. That run's logs were gone, so whether it read unfinished
       views was not shown; the slow corner's 32 arcs (183 ps) are not
       explained by it.
     - serious
     - The views stage writes a partial file and renames it once whole, and
       the reports wait for the views.
     - ``make timing-model`` (``runs/release_1_4_layout.rst``); not yet run
       on a layout since the change
   * - P46
     - Flat timing counts the ports' delays from the register nearest the
       mean clock arrival of all registers, the partitions' with the top's,
       and the top's own timing from the nearest to the mean of the top's
       registers. At fast the two stood apart: on 7d93a1a's layout flat
       timing read ``scan_in[0]``'s hold into the local merge's first scan
       flop at -0.016 ns where the top's signoff run read +0.032 ns.
     - serious
     - The implementation flow repairs every data input's hold 0.1 ns
       beyond its budget (``constraints/spike_router.func.sdc``, in the
       block that only the flow reads).
     - own check ``check-flat-timing``; not yet run on a layout built with
       the margin
