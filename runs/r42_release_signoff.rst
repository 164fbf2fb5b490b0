.. ----------------------------------------------------------------------------
.. r42_release_signoff.rst    release 1.3 built and signed off from a clean checkout
.. ----------------------------------------------------------------------------

==================================================================
R42 Release 1.3 built and signed off from a clean checkout
==================================================================

1. Run
======

A clean clone of commit 2df24f0, with an empty build folder, ran ``make
signoff`` from 15:44 to 16:45 UTC (61 minutes). Both levels were
synthesized, laid out to GDS and signed off, and the project's own checks
ran after them. The routed DEFs of both levels equal those of R41 byte for
byte.

.. code-block:: text

   SIGNOFF PASS pwu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN pwu_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Both record checks passed against ``runs/signoff.csv`` of R41. The top's
one open item is the ``tool:`` row of its mutant check.

2. Steps
========

Fifteen of the 16 steps passed. The table gives each step's time.

.. table:: Steps of make signoff in R42

   =========================  =======  ======
   Step                       Verdict  Time
   =========================  =======  ======
   signoff-lane               PASS     1052 s
   signoff-top                PASS     490 s
   gds-same                   PASS     6 s
   equiv-final                PASS     17 s
   check-floorplan            PASS     3 s
   views-check                PASS     67 s
   scan-flush                 PASS     2 s
   xcheck                     PASS     1 s
   gatesim-final              PASS     195 s
   flat-timing                PASS     533 s
   flat-timing-signoff        PASS     488 s
   serializer-drain           PASS     25 s
   formal                     PASS     563 s
   formal-mutants-broken      FAIL     7 s
   signoff-slack              PASS     28 s
   signoff-ir-split           PASS     0 s
   =========================  =======  ======

``formal-mutants-broken`` stopped at its third seeded fault, the lost reset
of the read request synchronizer. The proof did fail on it, as it must,
but its summary named no failed assertion, so the step could not show that
the fault was seen and failed:

.. code-block:: text

   [build/formal/read_sync_seeded] summary: engine_0 (abc pdr) returned FAIL
   [build/formal/read_sync_seeded] summary: trace: build/formal/read_sync_seeded/engine_0/trace.vcd
   [build/formal/read_sync_seeded] DONE (FAIL, rc=2)
   the seeded fault was not seen

The same seeded fault run alone in the same build folder afterwards found
the fault at step 24 and named the assertion ``outputs_equal``, and the
whole step run again there (17:14 to 17:22 UTC, 445 s) saw all 10 of its
seeded faults and passed. The solver's
log of the first run gives frame 26 for its counterexample. Why the first
trace was not mapped to the assertion was not found. The step stays as it
is, and the failure is listed in the README.

3. Figures
==========

The table below compares the release with release 1.2.

.. table:: Release 1.3 (R42) against release 1.2 (R36)

   ==============================================  =====================  =====================
   Figure                                          R36                    R42
   ==============================================  =====================  =====================
   lane setup / hold at sign-off                   +0.272 / +0.100 ns     +0.249 / +0.031 ns
   top setup / hold at sign-off                    +0.191 / +0.071 ns     +0.118 / +0.113 ns
   lane setup / hold in the flow's final report    +0.013 / +0.078 ns     +0.239 / +0.032 ns
   top setup / hold in the flow's final report     +0.097 / +0.059 ns     +0.082 / +0.118 ns
   correlation with sign-off                       not checked            0 bounds missed
   top's own rows after the placement repairs      77.8%                  69.9%
   west / east region after the repairs            75.2% / 78.5%          68.8% / 69.6%
   top's placement repairs                         54,514 um2             26,487 um2
   routed cells, lane / top                        39,693 / 16,067        39,473 / 14,640
   routed cell area, lane / top                    507,087 / 281,724 um2  503,414 / 273,062 um2
   power, lane                                     51.11 mW               50.92 mW
   power, top with the lanes                       229.57 mW              229.31 mW
   top's own power                                 25.14 mW               25.64 mW
   flat run, flow's parasitics: budget misses      6                      0
   flat run, sign-off's: setup / hold              +0.071 / +0.060 ns     +0.036 / +0.055 ns
   flat run, sign-off's: crossing setup / hold     +1.088 / +0.200 ns     +0.634 / +0.285 ns
   static IR drop, lane + top                      0.164% + 0.311%        0.172% + 0.409%
   coverage, lane / top (lines, branches)          98.2/99.1, 99.2/99.4   98.2/99.1, 99.2/99.4
   mutants, lane / top                             27/30, 24/30           27/30, 24/30
   ==============================================  =====================  =====================

The placement repairs are counted by ``make repairs-top`` on each release
layout, and the README splits them by class.
Setup and hold stay positive at both levels. The lane's hold and the top's
setup fell by 0.069 and 0.073 ns, less than 2% of the period, and R41 names
both paths. The die, the outline and the RTL are those of release 1.2, and
every figure of the testbench (plane cycles 32,003, latency 31 cycles) is
unchanged.

4. Not run
==========

The top's DRC with the kit's extra rules was not run on this GDS. The top's
flat run on the flow's parasitics has func slow setup slack of +0.007 ns,
positive but small, on the source stream inputs.
