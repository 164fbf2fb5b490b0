.. ----------------------------------------------------------------------------
.. r41_signoff_record.rst    sign-off figures recorded for release 1.3
.. ----------------------------------------------------------------------------

==========================================
R41 Sign-off figures recorded for 1.3
==========================================

1. Run
======

The correlated wire model (R37) rebuilt the lane, and the top's repairs
(R38, R40) and lane clock delays (R39) rebuilt the top, so area, slack and
power moved by more than the record check's 2%. ``make signoff-record`` ran
both levels' whole sign-off with ``--record`` on the development build of
commit 9595afa (15:12 to 15:35 UTC, 23 minutes) and rewrote
``runs/signoff.csv`` (commit 27402e0). Later commits up to the release
change comments, records and documents, and leave the layouts as they were.

.. code-block:: text

   SIGNOFF PASS pwu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pwu_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's one open item is the ``tool:`` row of its mutant check, which
found the same seven survivors as in R34 (a separate ``--only mutants`` run
on commit e7d499f gave 24 of 30 and 19 of 20, and its proofs still ran
under ``prlimit --cpu=20``).

2. Figures
==========

The table below gives the recorded figures against those of release 1.2.

.. table:: Recorded figures, R36 and R41

   =====================  =================  =================
   Figure                 R36                R41
   =====================  =================  =================
   lane setup slack       +0.272 ns          +0.249 ns
   lane hold slack        +0.100 ns          +0.031 ns
   lane cell area         507,087 um2        503,414 um2
   lane power             51.11 mW           50.92 mW
   top setup slack        +0.191 ns          +0.118 ns
   top hold slack         +0.071 ns          +0.113 ns
   top cell area          281,724 um2        273,062 um2
   top power with lanes   229.57 mW          229.31 mW
   top's own power        25.14 mW           25.64 mW
   top wire length        1,038,320 um       1,107,710 um
   =====================  =================  =================

The top's own power is the total less four times the lane's run, and holds
the strip SRAMs (1.32 and 1.31 mW). Of its rise of 0.50 mW, 0.28 mW is in
the clock tree, which now carries the lanes' clock pin delays (R39), and
0.14 mW in the logic and registers. The wire length grew by 7% because the
broadcast nets keep to Metal4 and above (R38).

3. Slack that fell
==================

No slack fell by more than 2% of the period (0.129 ns). The lane's hold
slack fell by 0.069 ns, at the scan input of ``u_ctrl.bank_coef[278]`` as
R37 found it, because the lane was rebuilt on the platform's Liberty that
sign-off reads (R37). The top's setup slack fell by 0.073 ns. Its worst
path is now the source stream input into ``u_src_intake.beat_data[5]``,
whose 3.2 ns budget counts from the registers' mean clock arrival, where
R36's was a strip SRAM read. The setup margin of the top's repairs went
from 0.30 ns to the common 0.05 ns once the model agreed with sign-off's
(R37), and the top's clock now carries the lanes' pin delays (R39). Which
of the two moved this path was not traced.
