Clock gates of release 1.4
==========================

Release 1.3's power report (``runs/power_release_1_3.rst``) lists the
register groups of eight or more flops that no gate serves and that hold in
most cycles of the sustained workload. Release 1.4 gates each of them through
``clock_gate``, with the test enable on ``scan_en``. Each gate's enable is
the group's own load condition, and the hold multiplexer in front of the
flops is gone.

=====================================  ==========  =====  ==================================  =====
Group                                  Load rate   Flops  Enable                              Gates
=====================================  ==========  =====  ==================================  =====
``u_skid.head_data``                   0.44        32     ``head_load``                       1
``u_skid.spare_data``                  0.00        32     ``spare_load``                      1
``u_launch.credits``                   0.29        20     launch or any credit returned       1
``u_stage.tx_data``                    0.44        32     output free and an event to send    1
``u_stage.skid_data``                  0.00        32     output held and an event arriving   1
``g_slot[*].held_valid``               0.34        8      the slot's existing store gate      0
``u_spine*.partition_cfg_*``           0.005       45     ``cfg_req``                         1 a stage
``u_spine*.bus_in_data``               0.11        128    each slot's ``bus_valid``           4 a stage
``u_spine*.cfg_rdata``                 0.005       32     ``partition_cfg_ack``               1 a stage
``u_ahb.address`` and ``write``        0.048       15     a router transfer accepted          1
``u_ahb.wdata``                        0.053       32     the data phase                      1
``u_ahb.ahb_hrdata``                   0.009       32     a status or acknowledged read       1
=====================================  ==========  =====  ==================================  =====

The first five rows apply in each partition and in the top's local lookup and
merge. A partition goes from 93 to 98 gates and the top's own logic from 31
to 63. The AHB gates are the first on ``clk_fabric``; the top's tree stage
balances the router clock's gates only, and leaves these to the tree builder.

A first version of the change failed 9 of the bench's 15 runs: every port
lost its first events. The bench starts with the reset already low, so an
asynchronous clear never sees an edge, and a gate that stayed shut through
reset never loaded the credit counters, which came out of reset at 0 instead
of 8. Every gate whose registers take a value in reset is now open while
reset is asserted, as ``config_register`` and ``event_counter`` already were.

Checks
------

The bench is release 1.3's, held for this release (``signoff lock`` passes).

=============================================  ======================  ======================
Figure                                         Release 1.3             Release 1.4 RTL
=============================================  ======================  ======================
Top bench                                      16 of 16                16 of 16
Partition bench                                15 of 15                15 of 15
Top lines                                      430 of 432              426 of 428
Top branches                                   208 of 209              194 of 195
Top mutants, all                               29 of 30                30 of 30
Top mutants, control                           19 of 20                19 of 20
Partition lines and branches                   276 and 140, all        275 and 136, all
Partition mutants, all and control             28 of 30, 19 of 20      28 of 30, 19 of 20
=============================================  ======================  ======================

The top's figures come from ``signoff run signoff/spike_router.toml --only
lock,design,bench,coverage,mutants`` on commit 5274109, the partition's from
the same run on the change before the spine's slot and answer gates, which do
not touch the partition. The one line and branch left uncovered at the top is
still the AHB state machine's ``default``. No surviving mutant lies on the
new gating logic: mutants on ``head_load``, the credit change, the spare
data, the valid flags and the output stage's free flag are caught, and
``!rst_n`` held at 1 in the store enable is proved equivalent, since an open
store gate reloads the entries' own values.

``tests/gate_equivalence/run.sh`` proves each changed module equivalent to
its release 1.3 version with Yosys (``equiv_simple`` and ``equiv_induct``
over four cycles), after every flop behind a ``clock_gate`` is read as a flop
with the gate's enable and ``scan_en`` is tied low: ``receive_skid``,
``launch_stage``, ``output_stage``, ``merge_slot``, ``output_merge`` with
``POP_LAST`` 0 and 1, ``spine_stage`` and ``ahb_slave``, 8 of 8. Only
``store_enable``, whose definition changed on purpose, is left unmatched.
The proof takes about 20 minutes, so CI runs only its self-test, in which a
spare gate opened on every accepted event fails it.

Not checked
-----------

- The proof reads reset as a level and the latch gate as an enable, so it
  does not cover the reset behaviour that the bench found; the bench does.
- The one-line ``scan_en`` connections in ``lookup_path`` and
  ``spike_router`` are covered by the bench only.
- No layout with these gates exists yet, so the timing of the new enables
  from ``link_rx_valid``, ``link_tx_ready``, ``bus_out_valid`` and the AHB
  decode, the ``crossings`` check on the AHB registers behind their new gates,
  and scan through the new gates are open until release 1.4 is routed.
