.. ----------------------------------------------------------------------------
.. r36_release_signoff.rst    clean sign-off of release 1.2
.. ----------------------------------------------------------------------------

=====================================
R36 Clean sign-off of release 1.2
=====================================

1. Run
======

A clean clone of commit e17ecf3, inside the work area, was built with an
empty build folder and ``make signoff`` was run on it (07:51 to 08:43 UTC on
2026-12-23, 52 minutes). The commit's design equals that of release 1.1. It
adds the testbench's twelfth run, ``boundary_reset``, at both levels, the
proofs of four surviving mutants in ``make formal``, and the top's mutant row
in ``signoff/pending`` as a ``tool:`` row. The routed GDS of both levels came
out byte for byte the same as in R33 (top ``4bba816321bfbfdf``, lane
``a43f19ebb30a9a4c``, first 16 digits of SHA-256).

.. table:: Steps of make signoff

   ====================  =======  ==============================================
   Step                  Verdict  Summary line
   ====================  =======  ==============================================
   signoff-lane          PASS     SIGNOFF PASS pwu_lane: 30 passed
   signoff-top           PASS     SIGNOFF OPEN pwu_top (not signed off): 30
                                  passed; open: mutants
   gds-same              PASS     2 equal files without dates
   equiv-final           PASS     routed netlists equal to synthesis
   check-floorplan       PASS     0 misses and 1 listed miss in 45 items
   views-check           PASS     17 read-back items pass, GDS PASS twice
   scan-flush            PASS     SCAN PASS 23 chains
   xcheck                PASS     XCHECK PASS 22 outputs at the top
   gatesim-final         PASS     20 of 20 reset runs on the routed netlists
   flat-timing           PASS     6 budget misses, listed under
                                  flat_timing_routed_lane_budgets
   flat-timing-signoff   PASS     0 budget misses, 0 other misses
   serializer-drain      PASS     0 runs without BENCH PASS
   formal                PASS     12 proofs and covers passed, 8 pose commit
                                  cover statements reached
   signoff-slack         PASS     lane +0.013 / +0.078, top +0.097 / +0.059
   signoff-ir-split      PASS     0.164% + 0.311% = 0.475% of 3.0%
   ====================  =======  ==============================================

The run ended with "0 of the sign-off steps failed". The lane is signed off.
The top is not: its one open item is the mutant check's draw over all
modules, 24 of 30 caught against 26, under the ``tool:`` row
``pwu_top:mutants:all``. The control draw passed at 19 of 20. Both record
checks passed, so no figure moved more than 2% from ``runs/signoff.csv``,
which was not written again.

2. Figures
==========

Sign-off gave the figures of R33 at both levels: setup +0.272 and +0.191 ns,
hold +0.100 and +0.071 ns, die 1,189,056 and 5,858,727 um2, power 51.11 and
229.57 mW, static IR drop 0.164% and 0.311%, latency 31 cycles and plane
time 32,003 cycles. The bench checks passed all twelve runs at both levels,
and so did the gate-level runs on the synthesized and routed netlists. The
flat run on sign-off's parasitics gave the table of R33 again, with no
budget miss and crossing slack of at least +1.088 ns for setup and +0.200 ns
for hold.

Coverage is that of release 1.1 at both levels, as a coverage run on commit
322a0b0 gave the same figures: the lane 98.2% of lines and 99.1% of
branches, the top 99.2% and 99.4%. The twelfth run reaches no line or
branch that the other eleven miss.

3. Not run
==========

Not run: a sign-off with ``--release``, the top's DRC with the kit's extra
rules (run apart on the same GDS in R35) and the seeded-fault targets of the
project's checks, which ``make signoff`` does not call.
