.. ----------------------------------------------------------------------------
.. r51_w16_sources_bench.rst    W16 derivative's sources, cases and bench
.. ----------------------------------------------------------------------------

=====================================================================
R51 W16 derivative: sources, cases and testbench
=====================================================================

1. Build
========

``make w16-tree`` copied the project into ``build/w16/tree``, applied
``eco/rtl.patch``, ``eco/bench.patch`` and ``w16/bench.patch`` and set
``RUN_WIDTH`` to 16 in the copy's package (specification, section 12.1).
No patch of the derivative's own touches the RTL. The checks below ran one
after another on commit ef5f262 on the work machine on 2026-12-24, each
through its make target. The drain run (``make w16-drain``) ran on commit
2213e73, and the retire-rule count (``make w16-retire-wait``) on 62796a4.
The derivative's sources are the same in all three.

.. table:: Checks of the derivative's sources

   ==============================  =======  ==============================================================
   Target                          Time     Result
   ==============================  =======  ==============================================================
   ``w16-model``                   46 s     34 passed, 1 failed as expected, 1 expected failure
   ``w16-cases-check``             48 s     the W = 16 cases equal a fresh run of the generator
   ``w16-cases-check-broken``      0 s      a changed case file rejected
   ``w16-sim``                     64 s     13 of 13 runs BENCH PASS on the W = 16 RTL
   ``w16-bench-w8``                217 s    every run at W = 8 with the figures of revision 02h's bench
   ``w16-bench-w8-broken``         1 s      a changed figure rejected
   ``w16-floor-locked``            13 s     the W = 8 floor alone fails boundary_reset at W = 16
   ``w16-floor-locked-broken``     0 s      a passing run rejected
   ``w16-drain``                   < 2 min  9 paces, every figure present, needed pace within the slack
   ``w16-drain-broken``            0 s      a missing figure rejected
   ``w16-retire-wait``             86 s     13 runs pass, 5 of them wait on the retire rule
   ``w16-retire-wait-broken``      107 s    a probe that never waits rejected
   ==============================  =======  ==============================================================

The model's one failure is ``test_default_width_is_package_width``: the
locked model's default run width is 8, and the test holds it to the
package, which the tree sets to 16. ``make w16-model`` passes only with
that failure alone.

2. Testbench at W = 16
======================

The workload run printed the figures below. Plane time is 16,003 cycles,
so plane_cycles x 16 is 256,048 against the goal's 258,560.

.. code-block:: text

   FIGURE stalled 0
   FIGURE plane_cycles 16003
   FIGURE run_width 16
   FIGURE pose_latency_cycles 29        (latency run)

In ``boundary_reset`` the first word of the next plane left 1,282, 1,283
and 1,283 cycles after quarter 3 was released, against the derivative's
floor of 1,000 cycles. With the floor of the locked bench, 2,000 cycles,
the same run fails on exactly these three messages and no other
(design review, finding DR-28):

.. code-block:: text

   ERROR 452870.6 ns: plane 4 sent its first word 1283 cycles after lane 3 could finish plane 3
   BENCH FAIL, 3 floor messages, 0 others, RESULT mismatches and errors: 0 3

3. Serializer drain
===================

The drain check derives its needed pace from W, 250 words in
25 x 320 / W - 40 cycles, which is 25/46 at W = 16 (finding DR-29). Every
run passed the bench.

.. table:: Drain at W = 16, R51

   ======  ======  ============  =======
   Pace    Duty    Plane cycles  Stalled
   ======  ======  ============  =======
   1/1     1.0000  16,003        0
   3/5     0.6000  16,004        0
   25/46   0.5435  16,004        0
   27/50   0.5400  16,004        0
   53/100  0.5300  16,004        1
   13/25   0.5200  16,093        1
   1/2     0.5000  16,384        1
   1/3     0.3333  24,000        1
   1/4     0.2500  32,000        1
   ======  ======  ============  =======

4. Retire rule
==============

Line and branch coverage cannot show the distributor waiting on the 39-row
retire rule (finding DR-31). A probe bound into the distributor
(``w16/retire_probe.sv``) counts the cycles in which the source holds a
beat at a row start and the grant is withheld because a lane has not
retired the row 39 rows earlier, split by the same-plane and plane-before
rules. Five runs wait on the rule. The envelope run, whose source pauses
were set at W = 8 to reach the limit, does not.

.. table:: Cycles waiting on the retire rule, R51

   ==============  ======  ==========  ============
   Run             Cycles  Same plane  Plane before
   ==============  ======  ==========  ============
   latency         1,621   0           1,621
   apb_reset       3,140   0           3,140
   backpressure    1,182   1,122       60
   boundary_reset  4,830   0           4,830
   stalled         5,428   5,428       0
   ==============  ======  ==========  ============

The other eight runs read 0. The count takes only cycles in which the
source is valid, so a ring at the limit while the source pauses is not
counted, and the probe does not show the window assertion armed near the
limit.
