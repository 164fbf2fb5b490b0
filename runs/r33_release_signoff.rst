.. ----------------------------------------------------------------------------
.. r33_release_signoff.rst    repeated clean sign-off of release 1.1
.. ----------------------------------------------------------------------------

===============================================
R33 Repeated clean sign-off of release 1.1
===============================================

1. Run
======

R32 failed one step, the flat run on sign-off's parasitics, on a pending row
that only the flow's extraction needed. Commit 07f0a89 gave each flat run
its own pending key, and commit c99aaaf passed that key from the make
include. A clean clone of c99aaaf, inside the work area, was built with an
empty build folder and ``make signoff`` was run on it (01:31 to 02:16 UTC on
2026-12-23, 44 minutes). The design files equal those of R32: the routed GDS
of both levels came out byte for byte the same (top ``4bba816321bfbfdf``,
lane ``a43f19ebb30a9a4c``, first 16 digits of SHA-256).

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
   xcheck                PASS     XCHECK PASS in all six runs
   gatesim-final         PASS     20 of 20 reset runs on the routed netlists
   flat-timing           PASS     6 budget misses, listed under
                                  flat_timing_routed_lane_budgets
   flat-timing-signoff   PASS     0 budget misses, 0 other misses
   serializer-drain      PASS     0 runs without BENCH PASS
   formal                PASS     proof passed, 8 cover statements reached
   signoff-slack         PASS     lane +0.013 / +0.078, top +0.097 / +0.059
   signoff-ir-split      PASS     0.164% + 0.311% = 0.475% of 3.0%
   ====================  =======  ==============================================

The run ended with "0 of the sign-off steps failed". The lane is signed off.
The top is not: its mutant check catches 24 of 30 against 26, and that item
is the one left open in ``signoff/pending``. Both record checks passed, so
every main figure lay within 2% of R31's.

2. Figures
==========

Sign-off gave the figures of R32 at both levels: setup +0.272 and +0.191 ns,
hold +0.100 and +0.071 ns, die 1,189,056 and 5,858,727 um2, power 51.11 and
229.57 mW, static IR drop 0.164% and 0.311%. The flat run on sign-off's
parasitics gave the table of R32 again, with no budget miss and crossing
slack of at least +1.088 ns for setup and +0.200 ns for hold.

Not run: a sign-off with ``--release`` and the seeded-fault targets of the
project's checks, which ``make signoff`` does not call.
