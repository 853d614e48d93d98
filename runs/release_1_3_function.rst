Release 1.3 function: the first double error
============================================

This record describes the tree of release 1.3's record commit, b200487. The
tree has since folded release 1.3's patch into its RTL, model and bench, and
the files named below under ``eco/`` and the targets ``make check-release-1-2``
and ``make eco-bench-release-1-2`` are in that commit only.

Release 1.3 changes one rule of ``doc/interface.rst`` (Port registers, and
its Changes section). ECC_STATUS holds the index of the first double error
since a router reset or the last write, where release 1.2 held the last one.
Bit 16, the clear on write and the write's priority over a double error in
the same cycle stay as they were. Every port window has the register, from
``rtl/port_registers.sv``, in the four ``link_partition`` copies and in the
top's local lookup.

The RTL change is one term on the enable of the status register's clock gate
``u_status_gate``, which now runs the clock for a double error only while
``status_seen`` is low::

   .enable   (status_clear || (double_event && !status_seen) || !rst_n),

The register's ``always_ff`` block is unchanged. The Python model
(``model/router_model.py``) and the bench's scoreboard
(``tb/route_scoreboard.sv``) each record a double error only while bit 16 is
clear. The tree keeps release 1.2, and every change to RTL, bench, model and
vectors is in ``eco/release_1_3.patch``, which ``make eco-source`` applies to
the copy in ``build/eco/source``. ``eco/designs/*.json`` point signoff at that
copy.

Existing checks that changed
----------------------------

Only checks that read ECC_STATUS after more than one double error changed,
and each now expects the first one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Change
   * - model test ``test_double_error_sets_ecc_status``
     - expects 0x102F5, the first of its two errors (was 0x10011, the last)
   * - ``tests/cases/routing/counters.hex``
     - written again by ``model/make_vectors.py`` with the same seed; only the
       ECC_STATUS lines of link0 (0x101BB to 0x103E3) and link2 (0x10258 to
       0x10324) differ, since the first and last double error are the same
       entry at the other three ports
   * - bench run ``errors``
     - unchanged stimulus; its ECC_STATUS reads come from the scoreboard, so
       they now expect the first double error of each port

One new model test covers index 0 as a first error (0x10000), a clear
followed by a new first error, and a router reset.

Directed test
-------------

``+test=ecc_first`` in ``tb/spike_router_tb.sv`` plants five double errors
and three clean entries in every table, and then, at all five windows:

1. sends two double errors at different indices, then three more among clean
   events, with no clear between, and expects the first index (the local
   port's first error is at index 0, so only bit 16 tells it from a cleared
   register);
2. polls the five windows while 30 more double errors per port arrive with
   70% gaps, and expects the first index at every read (9 to 11 reads, by
   seed);
3. clears two windows and checks that the other three keep their index, then
   clears the rest, sends clean events (still zero), and then three double
   errors, of which the first must be held;
4. resets the router domain, checks zero everywhere and records a new first
   error;
5. clears ECC_STATUS while two double errors arrive on consecutive cycles,
   moved one router edge at a time across the write (offsets 0 to 16). Each
   write starts on a fabric edge 1.0 to 1.5 ns after a router edge, so that
   it reaches the router domain at the same edge in every trial. Under the
   rule, ECC_STATUS reads zero until the first error meets the clear, reads
   the second error's index at exactly one offset (the write wins in its
   cycle) and the first error's index after it;
6. runs eight rounds of random bursts (up to 16 events per port, one third
   of them double errors) with random gaps and ready, checks every counter
   and ECC_STATUS against the scoreboard after each round, and clears a random
   half of the windows.

The bench allows twelve runs, and release 1.2 already uses twelve. The bench
therefore takes a list of tests in ``+test`` and runs them one after another,
and the eco designs run ``+test=errors,ecc_first``. The errors part keeps the
seed and stimulus that it has alone. Each test's process is now an
``always @(test_start)`` block so that it can start after another. The
vectors run reads the copy's own vectors through ``+vector_folder``, because
the bench otherwise opens ``tests/cases/routing`` of the tree, which holds
release 1.2's.

Release 1.2's RTL
-----------------

``make eco-bench-release-1-2`` runs release 1.3's bench and model on release
1.2's ``rtl/port_registers.sv`` with the rest of the copy
(``eco/spike_router_release_1_2.toml``, ``eco/designs/spike_router_release_1_2.json``)
through ``scripts/expect_failure.sh``. It passes only when the first-error
run fails on ECC_STATUS and no run of the three passes (the ends of the long
lines are cut)::

   FAIL  bench        0 of 3 items passed, 32 s
           fail run/test=ecc_first: BENCH FAIL ecc_first cycle 3181: two double errors: link0 ECC_STATUS reads 000102ea, expected 00010234
           fail run/test=errors: BENCH FAIL errors cycle 8503: read of c010 gave 00010198, expected 00010098
           fail run/test=vectors,vector_folder=routing: BENCH FAIL vectors cycle 11437: read of c010 gave 000101bb, expected 000103e3
   expected failure: pass, failed with 'fail run/test=ecc_first: BENCH FAIL ecc_first cycle [0-9]+: two double errors: link0 ECC_STATUS reads'
   eco: every run of the bench fails on release 1.2's port registers

The first-error run counts 86 errors on release 1.2 and prints the first 40,
which reach the router reset step. Every window fails at every step before it
(the local window reads ``00010374`` for an expected ``00010000``, and during
the burst each read gives whichever error came last). The same-cycle sweep, whose failures come
after the first 40, prints its trail for each window::

   release 1.2  ecc_first: link0 after the clear, by offset: 0 0 0 0 0 0 second second
   release 1.3  ecc_first: link0 after the clear, by offset: 0 0 0 0 0 0 second first first ... first
   release 1.3  ecc_first: link0 clear and double error in the same cycle at offset 6, the write wins
   release 1.3  ecc_first: local clear and double error in the same cycle at offset 5, the write wins

The links meet the write at offset 6 and the local window at offset 5, since
a partition's request passes one spine register. The first-error run alone
with ``+seed=1`` to ``+seed=8`` gave the same offsets and no failure.

Passing runs
------------

All runs are ``signoff run ... -j 4``, each with its own ``--out`` folder, in
the working tree, whose RTL, bench, model and vectors have not changed since
commit d301441. Release 1.3's runs use ``signoff/eco/spike_router.toml`` and
``signoff/eco/link_partition.toml`` on the copy that ``make eco-source``
patches, and release 1.2's use ``signoff/spike_router.toml`` and
``signoff/link_partition.toml`` on the tree.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Top level (``--only lock,design,bench,coverage,mutants``)
     - Release 1.2, ``build/signoff/spike_router.function``
     - Release 1.3, ``build/signoff/spike_router-eco.function``
   * - bench
     - 12 runs, 16 of 16 items
     - 12 runs, 16 of 16 items
   * - ``errors`` run
     - 19,195 router cycles, 1.0 s
     - 44,656 router cycles with ``ecc_first``, 2.5 s
   * - coverage, lines
     - 430 of 432 (99.54%)
     - 430 of 432 (99.54%)
   * - coverage, branches
     - 208 of 209 (99.52%)
     - 208 of 209 (99.52%)
   * - mutants, all
     - 29 of 30, survivor 4
     - 29 of 30, survivor 4
   * - mutants, control
     - 19 of 20 (2 equivalent), survivor 95
     - 19 of 20 (2 equivalent), survivor 95

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Partition (``--only lock,design,bench,coverage,mutants``)
     - Release 1.2, ``build/signoff/link_partition.function``
     - Release 1.3, ``build/signoff/link_partition-eco.function``
   * - bench
     - 12 runs, 15 of 15 items
     - 12 runs, 15 of 15 items
   * - coverage, lines and branches
     - 276 of 276 and 140 of 140 (100%)
     - 276 of 276 and 140 of 140 (100%)
   * - mutants, all
     - 28 of 30, survivors 10 and 24
     - 28 of 30, survivors 10 and 24
   * - mutants, control
     - 19 of 20 (1 equivalent), survivor 109
     - 19 of 20 (1 equivalent), survivor 109

The survivors are those of release 1.2, argued in ``runs/mutants.rst``. The
partition's draw is the same in both releases, and so is the top's but for
mutant 111, which now falls on the new enable (``status_clear`` stuck at 1)
and is caught by ``table_access``. Release 1.2's mutant 111 inverted
``!rst_n`` on the old enable.

No draw put a mutant on ``!status_seen``, so two more draws of the top were
run on release 1.3 (``--only mutants --seed 2`` and ``--seed 3``, out folders
``build/signoff/spike_router-eco.mutants-seed2`` and ``-seed3``). Both pass their bars
(29 of 30 and 19 of 20, then 28 of 30 and 19 of 20). Their survivors are in
unchanged RTL: the AHB slave's ``ahb_hreadyout`` in the transfer term and the
table's ``!access_write`` (seed 2), and two counters' clock gates with
``!rst_n`` stuck at 1, the class of partition 10, and the spine's
``spine_port_enable`` without reset (seed 3). None touches ECC_STATUS, and
none was argued or tested further here. ``!status_seen`` stuck at 1 gives
release 1.2's enable, which the run on release 1.2's RTL above shows failing
in every run. Stuck at 0, no double error is ever recorded, which the first
step of ``ecc_first`` reads.

``make eco-model-test`` passes 178 tests on the copy, and ``make model-test``
on the tree still passes release 1.2's 177. ``python3
scripts/check_four_state.py eco/designs/spike_router.json --name
release_1_3_rtl`` passes its three items on the patched RTL.

Not run
-------

- Gate-level simulation with the new run, equivalence, ``rtl``, ``frozen``
  and every layout check: they need release 1.3's netlists and databases,
  which the metal-only change makes.
- The whole signoff runs of either eco configuration, and ``--record``.
- The same-cycle sweep at router periods other than 8.474 ns, the only
  period that signoff applies. At another period the 0.5 ns phase window can
  straddle a router edge and move the write by one edge between trials, which
  the sweep would report as a failure.
- CI does not yet run the eco bench or ``make eco-bench-release-1-2``.
