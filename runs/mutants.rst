Mutation survivors
==================

Signoff's mutation runs on the spine stage's testbench left three mutants
alive at the top and four at the partition, all above the configured bars
(top 28 of 30 and 19 of 20). Each was traced from the RTL to what it changes
at the block's ports. Two now fail a stronger check in an existing test. The
other five change nothing that the specification lets a user observe, so no
test was written for them; the argument for each is below. The verdicts are
from ``signoff run ... --only mutants`` on the testbench of commit 0ca2a79
(top and partition, the same draw as signoff's).

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - top 25
     - ``test_mode`` stuck at 1 in the partition's reset synchronizer, so
       the router domain leaves reset unsynchronized
     - caught
     - ``router_reset``: the router reset is released at twelve phases of
       the two clocks, and a router register read issued just before the
       slave can see the release must get ERROR. The mutant gets OKAY at
       four of the twelve phases.
   * - partition 96
     - ``formed_mask != 0`` stuck at 1 in the launch stage, so an event
       with an empty mask takes a queue entry and a launch cycle
     - caught
     - ``disable``: with link0's events to local held for a credit, link0
       sends an event that returns only to link0 and then one for link1. The
       link1 copy must issue at edge 40, and ZERO_MASK_DROPS must read 1; the
       mutant issues it at edge 41.
   * - top 4
     - ``state == DATA`` also true in the wait state, so ``wdata`` loads
       from HWDATA during wait states
     - equivalent
     - AHB-Lite holds HWDATA stable until HREADY, so a write reloads the same
       value. On a read, ``wdata`` reaches the configuration bus but is used
       by no register, staging word or SRAM write. A fabric reset returns the
       slave to IDLE, where no load happens.
   * - top 95
     - ``!sram_write`` stuck at 1, so a bank's capture register also loads
       after a table write
     - equivalent
     - The SRAM holds its output during a write (read enable low), and the
       capture register already holds that output from the edge after the
       bank's last read, so the extra load writes the same value.
   * - partition 10
     - the parity error counter's clock gate always enabled
     - equivalent
     - The extra edges come only when ``clear`` is 0 and ``amount`` is 0,
       where the counter loads its own value. Its reset is asynchronous.
   * - partition 24
     - equal timestamps counted as earlier in the compare with held entry 7
     - equivalent
     - That compare matters only when eight events are held and a ninth
       arrives. A source holds eight credits a slot and gets one back only
       when an event pops, and a router reset clears credits, slots, spine
       registers and credit pulses at the same edge.
   * - partition 109
     - both banks read on every idle cycle
     - equivalent
     - Every used result (a lookup result or a table read's data) comes from
       its own bank, captured at the edge before its use. An extra read
       changes the capture register one edge after that use.

Third route
-----------

The top's whole signoff run on the third route (the pop-last local merge)
drew its mutants again from the changed RTL and left three alive, 28 of 30 and
19 of 20 caught. Two are the ones argued above (top 4, ``state == DATA``, and
top 95, ``!sram_write``). The third is new:

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - top 28
     - ``parity && (syndrome == POSITION)`` stuck at 0 for data bit 17 in
       ``u_link1``'s SEC-DED decoder, so a single error in that bit, mask
       bit 1, stays uncorrected
     - caught
     - ``errors``: at each link, an entry whose clean mask names the next
       link is stored with its own port's mask bit flipped, the own port is
       marked dead, and a map entry steers to local and a third link. The
       interface specification corrects the entry before it applies the map
       and drops the own-port copy after (Forming the copies), so exactly one
       copy must leave, at the clean destination. Before this check the
       mutant's extra own-port bit was dropped with the U-turn copy and
       nothing showed it; with it, the mutant sends copies to local and link3
       and the test fails ("own-port flip at link1: local issued 1 copies,
       expected 0"), in signoff's own all-mutant model with
       ``+signoff_mutant=28``, while the same model without a mutant passes.

With the new check, ``signoff run ... --only lock,design,bench,coverage,mutants``
passed at both levels: the top's 16 bench runs, coverage, and mutants with
survivors 4 and 95 only (28 caught), and the partition's 15 runs with its
survivors 10, 24 and 109 as above. The top's whole signoff run recorded in
``runs/signoff.csv`` ran on the bench before this check.

Weaknesses
----------

- Mutant 25 is caught at four of twelve clock phases. The phases are fixed in
  the testbench, so the verdict repeats, but another offset between the two
  clocks would change which phases catch it.
- The expected edge for mutant 96 assumes that the launch issues in order,
  which the plan's launch queue gives and ``doc/interface.rst`` does not
  state.
- ``router_reset`` now takes 7.5 s of wall time (5.3 s before), within the
  15 s that the configuration gives a test.
- Gate-level simulation and coverage were not repeated for these checks
  outside the whole signoff runs listed in ``runs/README.rst``.
