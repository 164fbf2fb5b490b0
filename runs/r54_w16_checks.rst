.. ----------------------------------------------------------------------------
.. r54_w16_checks.rst    W16 derivative's own checks and flat run
.. ----------------------------------------------------------------------------

=====================================================================
R54 W16 derivative: the project's own checks and the flat run
=====================================================================

1. Checks of the routed levels
==============================

The project's own steps ran on the routed derivative of R52 and R53, one
after another through their ``w16-`` targets at 4 threads, on commits
2213e73 to a760bf6 on 2026-12-24. Each step is the base's own rule, run in
the derivative's tree. The correlation and IR split read the sign-off runs
of R52 and R53.

.. table:: The derivative's own checks, R54

   ===============================  ======  =========================================================
   Target                           Time    Result
   ===============================  ======  =========================================================
   ``w16-equiv-final``              7 s     both routed netlists equal to their synthesized ones
   ``w16-check-floorplan``          6 s     0 misses in 45 checked items
   ``w16-repairs-top``              16 s    own rows 69.96%, west 68.8%, east 69.99%: ceiling met
   ``w16-spares``                   12 s    lane 27 groups, 145.7 um; top 19 groups, 149.8 um
   ``w16-spares-broken``            11 s    the top fails at a reach of 20 um
   ``w16-lane-insertion``           1 s     1.596, 1.032 and 0.707 ns at slow, typ and fast
   ``w16-lane-insertion-broken``    1 s     an absent report rejected
   ``w16-gds-same``                 18 s    the lane's GDS and the top's macro GDS equal
   ``w16-gds-same-broken``          40 s    a changed and a dated copy rejected
   ``w16-views-check``              163 s   every view of both levels read back
   ``w16-views-check-broken``       48 s    every broken view rejected
   ``w16-scan-flush``               7 s     lane 5 chains, top 23 chains, every length measured
   ``w16-scan-flush-broken``        9 s     broken chains rejected
   ``w16-xcheck``                   4 s     lane 8 and top 22 outputs known where required
   ``w16-xcheck-broken``            3 s     a removed reset rejected
   ``w16-gatesim-final``            515 s   20 reset runs on the routed netlists, BENCH PASS
   ``w16-gatesim-final-broken``     19 s    the seeded fault rejected
   ``w16-scan-enable-top``          57 s    scan-enable hold +0.374 ns to ``clk``
   ``w16-flat-timing``              1028 s  six sessions, flow's parasitics, no miss
   ``w16-flat-timing-signoff``      980 s   six sessions, sign-off's parasitics, no miss
   ``w16-signoff-slack``            39 s    FAIL: one lane endpoint 39 ps optimistic
   ``w16-signoff-ir-split``         1 s     0.213% + 0.525% = 0.738% (after the fix below)
   ===============================  ======  =========================================================

2. Flat run
===========

The flat run times the W16 top with its four W16 lanes in each mode and
corner, and holds every lane port to its budget.

.. table:: Flat run of the W16 top on the flow's parasitics, R54

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.185      +0.213     +0.720               +0.808              0
   func   typ     +1.342      +0.121     +2.939               +0.493              0
   func   fast    +1.922      +0.053     +3.816               +0.314              0
   shift  slow    +2.565      +0.213     +27.946              +0.808              0
   shift  typ     +4.063      +0.121     +29.562              +0.493              0
   shift  fast    +4.893      +0.053     +30.366              +0.314              0
   =====  ======  ==========  =========  ===================  ==================  =============

.. table:: Flat run of the W16 top on sign-off's parasitics, R54

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.171      +0.195     +0.728               +0.830              0
   func   typ     +1.347      +0.103     +2.942               +0.508              0
   func   fast    +1.938      +0.047     +3.801               +0.326              0
   shift  slow    +2.525      +0.195     +27.909              +0.830              0
   shift  typ     +4.036      +0.103     +29.545              +0.508              0
   shift  fast    +4.879      +0.047     +30.351              +0.326              0
   =====  ======  ==========  =========  ===================  ==================  =============

Both runs had 0 crossing, untimed or parasitics misses and 0 budget
misses. On sign-off's parasitics the flat figures equal the top's sign-off
slack (+0.171 ns setup, +0.047 ns hold).

3. Correlation
==============

The flow's extraction reads the same capacitance as sign-off's within
1.2% (median ratio 1.004 in the lane, 0.988 at the top) and the same
resistance within 0.5%. The worst slacks agree within 10 ps at both
levels, but one endpoint of each level reads more slack in the flow than
at sign-off by more than the specification's 20 ps (section 9.1):

.. code-block:: text

   lane  setup slow  +0.201  +0.206  -0.032  +0.039
   FAIL setup: u_win_mem.capture_data[20]$_DFF_P_/D is +0.039 ns more optimistic than sign-off, beyond 0.02 ns
   top   setup slow  +0.181  +0.171  -0.029  +0.022
   FAIL setup: u_strip_out2.entry[2]$_DFFE_PP0P_/D is +0.022 ns more optimistic than sign-off, beyond 0.02 ns

Both endpoints capture an SRAM's read data (the window SRAM in the lane,
a strip SRAM at the top), and on the 200 worst setup paths the cell
stages differ by up to +18.7 ps in the lane and +19.5 ps at the top. The
differences lie within the 50 ps that the statement of work allows, and
both levels have positive slack at sign-off, but the project's optimism
bound is missed and stays open. The cause in the two timers' SRAM arcs was
not traced further.

4. IR split
===========

The IR split check took the level from the report's name and so refused
the derivative's reports (``pwu_lane_w16``, ``pwu_top_w16``). It now takes
the level from the report's top module, and gave:

.. code-block:: text

   pwu_lane    0.213%  share 2.0%  pass
   pwu_top     0.525%  share 1.0%  pass
   sum         0.738%  limit 3.0%  pass

Given two lane reports it still fails.

5. Placement draws of the W16 top
=================================

``make w16-placement-draws`` placed the W16 top again from its power grid
with seeds 2 to 9 and counted the rows after the placement repairs, as R55
does for the base. No draw stopped.

.. table:: Placement draws of the W16 top, R54

   ======  ========  ======  ======
   Seed    Own rows  West    East
   ======  ========  ======  ======
   1       69.96     68.83   69.99
   2       69.91     69.02   69.89
   3       70.00     68.91   70.08
   4       69.98     68.97   69.96
   5       69.99     68.65   69.97
   6       69.97     68.91   70.00
   7       69.98     68.73   70.09
   8       69.95     68.90   69.93
   9       70.00     68.85   69.89
   spread  0.09      0.37    0.20
   ======  ========  ======  ======

Seed 1 is the routed layout of R53. Two of eight draws put the east
region over 70% (70.08% and 70.09%), and the own rows reach 70.00%. The
derivative's top therefore meets the 70% ceiling in its own layout with
no margin, and the margin that the draws ask for (0.20 point in the east,
0.37 in the west) is not met. At the 64% start the top's repairs add 9.4%
to its netlist with scan, and the east region carries eleven spare groups.
A wider east region would lower the start below 64%, and was not tried.

6. Rebuild
==========

After the placement stage gained its seed option (commits 406fbdd and
bf523cc), ``make w16-layout w16-views`` at 8 threads rebuilt both levels
from global placement. The DEF and GDS of the lane and the top were the
same byte for byte as those that R52 and R53 signed off.

7. Proofs
=========

``make w16-formal`` ran the project's proofs in the derivative's tree, on
the W = 16 RTL, beside sign-off runs. The pose commit and coefficient beat
proofs and their covers passed, and so did the proofs that stand in for
the top's surviving mutants 7 (read request sync) and 92 (plane start),
with the core reset release and the coefficient ready facts that they
rest on. The proof for mutant 17 (the lane's unreset ``credit_east``) ran
to its time-out of 900 s without a result, so it is undecided at W = 16:

.. code-block:: text

   [build/formal/east_credit_prove] summary: engine_0 (abc pdr -l) did not return a status
   [build/formal/east_credit_prove] DONE (TIMEOUT, rc=8)

The make stopped there, and the window bound, coefficient ready and plane
start proofs were then run on their own with ``-k``: all passed. The
seeded faults of the proofs (``w16-formal-mutants-broken``) were not run
at W = 16.
