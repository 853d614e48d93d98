AHB slave through a fabric reset: the bench on the old and the new RTL
=======================================================================

The bench's tests ``fabric_reset`` and ``ahb`` hold the checks that the
slave's mend answers: HREADY from another slave where the block does not own
the data phase, a read and a write in the first cycle after
``rst_fabric_n`` rises with the master reset with the block, a fabric reset
in each cycle of a held read and of a held write whose master runs on, and
HREADYOUT sampled at every edge of an idle fabric reset. Both tests were run
with the tree's bench (commit 06ebc4e) on two RTL sets:

* old: ``rtl/`` at c213243, the commit before the mend, whose slave is that
  of release 1.3;
* new: ``rtl/`` at 06ebc4e.

Method: Verilator 5.046 (``--binary --timing --assert -DFUNCTIONAL``), the
design's and the bench's file lists from ``designs/spike_router.json``, the
kit's SRAM models, and a run-time behavioural model of ``sg13g2_slgcp_1``
(a latch on the low phase, ``GCLK = CLK & (GATE | SCE)``), since the kit's
cell models need Icarus. This is not the signoff bench run, which uses its
own simulator and models; the signoff run's bench result is recorded with
the layout's signoff.

==============  ===========================  ===========================
Test            Old RTL                      New RTL
==============  ===========================  ===========================
fabric_reset    BENCH FAIL, 41 lines         BENCH PASS
ahb             BENCH FAIL, 26 lines         BENCH PASS
==============  ===========================  ===========================

What the old RTL failed, by kind (the count of lines in brackets):

* ``fabric_reset``: the first transfer after the fabric reset, master reset
  with the block, ended OKAY after 2 wait states where ERROR at once is due
  (1); transfers at the first and second edge after the rise, HREADY from
  another slave, reads and writes of 0xC404 and 0xA004, ended OKAY after 1
  or 2 wait states where ERROR at once is due (8); reads at the third edge
  gave 0x00000000 (2), and writes at the third edge were not done (2);
  held reads cut by a fabric reset in cycles 1 to 8 of their data phase
  ended ``OKAY with 00000000`` (15), held writes cut in cycle 1 ended OKAY
  and were not performed (2), and no cut read or write of either address
  answered ERROR (4); HREADYOUT was low without ERROR at 3 edges after the
  fall; the second access of the reset sweep ended OKAY after 2 wait states
  at 3 offsets (3); and the closing count (1).
* ``ahb``: HREADYOUT low at edges 3 to 5 of an idle fabric reset (3), low
  without ERROR at 3 edges after the fall (3), ``idle slave shows hreadyout
  0 hresp 0`` (18), no address phase taken between the fourth edge after the
  fall and the rise (1), and the closing count (1).

On the new RTL the same runs give, for example::

   fabric reset: access in the first cycle after the reset got response 1 after 1 wait states
   fabric reset: accesses at edge 1 after a mid-period rise, HREADY from another slave, 0 OKAY, 4 ERROR
   fabric reset: accesses at edge 3 after a mid-period rise, HREADY from another slave, 4 OKAY, 0 ERROR
   fabric reset: block reset in cycles 1 to 10 of a held read of c404, 2 OKAY before the fall, 4 OKAY after it, 4 ERROR
   ahb: ahb_hreadyout high at 14 of 14 edges of an idle fabric reset, from the third after the fall
   ahb: 20 transfers through a fabric reset, 6 taken in it after the third edge, 11 ERROR

The idle check counts edges from the third after the fall: at the first two
the slave has not yet seen the reset through its synchronizer and answers as
it would outside a reset (an idle slave holds HREADYOUT high). Each run
draws its own seed, so the counts of OKAY and ERROR around a cut vary from
run to run; the bench fails on any OKAY read with wrong data and any OKAY
write not done.
