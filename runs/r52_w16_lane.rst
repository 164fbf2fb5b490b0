.. ----------------------------------------------------------------------------
.. r52_w16_lane.rst    W16 lane from synthesis to sign-off
.. ----------------------------------------------------------------------------

=====================================================================
R52 W16 lane: synthesis, layout and sign-off
=====================================================================

1. Synthesis
============

Synthesis of the derivative's lane (``make w16-synth``) gave 43,107 cells,
2,857 of them registers, and 529,968 um2 of cell area, against 33,206 cells
and 415,236 um2 for the base lane. Its estimate of the layout met the
6.45 ns clock with 0.02 ns to spare, on a path through the homography
evaluator's products. ``make w16-equiv`` proved the netlist equal to the
derivative's RTL.

2. Floorplan and global route
=============================

The lane keeps 419.58 um of height, and its width follows from its
netlist with scan at the 62% start: 571,618 um2 of cells with scan in
922,156 um2 of free area, a die of 3,234.72 x 419.58 um. The first placed
timing, at the slow corner with scan flops, clock gates, OCV and
uncertainty, had +0.107 ns of setup slack, so the sixteen gathers on the
registered 128-bit read and the expansion of sixteen positions needed no
RTL change and no second read register.

The first global route overflowed by 18 tracks on the horizontal layers
of the channel between the SRAM rows, which placement had filled with the
gathers and the expansion. A partial placement blockage of 55% over that
channel (``sram_channel_density``, an optional setting that the base
leaves unset) moved that logic out of it, and placed setup rose to
+0.333 ns. The route then kept one track over on one Metal2 and one Metal4
edge beside the west SRAM's corner at the channel's mouth. With Metal2
holding back 0.60 of its capacity in place of the base lane's 0.65, the
final global route had no overflow, with its tightest area at 99% of what
detailed routing can fill. Both settings are in ``w16/flow/lane.tcl``.

.. table:: W16 lane through the flow

   ===================  ==========  =========  ========
   Stage                Setup (ns)  Hold (ns)  Overflow
   ===================  ==========  =========  ========
   placement, first     +0.107      n/a        n/a
   placement, capped    +0.333      n/a        n/a
   global route         +0.220      +0.100     0
   routed (flow)        +0.201      +0.092     0
   ===================  ==========  =========  ========

The router left 0 violations and 0 antenna violations, and the GDS and the
hand-off views were written and read back (``make w16-views-check``, R54).

3. Sign-off
===========

``make w16-signoff-record`` signed off the lane with ``--record`` on
commit ef5f262 from 16:06 UTC, in 2,775 s, and wrote the lane's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  power        3 of 3 items passed, 1461 s
   PASS  ir           2 of 2 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 2775 s
   SIGNOFF PASS pwu_lane_w16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die-area goal of the frozen outline (1,371,000 um2) was added to the
configuration after this run, and was not yet judged by a whole run. A second whole run without
``--record`` (``make w16-signoff-lane``, commit d7b8931, from 18:30 UTC)
judged it and compared every recorded figure:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pwu_lane_w16: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off of the W16 lane, R52

   ===========================  ==================  ==================
   Figure                       W16 lane            Base lane (R49)
   ===========================  ==================  ==================
   setup slack, slow            +0.206 ns           +0.257 ns
   hold slack, fast             +0.090 ns           +0.025 ns
   cell area, placed            615,083 um2         495,364 um2
   die                          1,357,224 um2       1,159,249 um2
   power at the workload        62.3 mW             50.4 mW
   static IR drop (limit 2%)    0.213%              n/a
   lines / branches covered     98.2% / 99.1%       n/a
   mutants, draw / control      27/30, 19/20        n/a
   clock arrival, slow          1.654 ns            n/a
   ===========================  ==================  ==================

The base column gives only the figures that R49's rows in
``runs/signoff.csv`` hold. The three survivors of the lane's draw (3, 11
and 23) and control survivor 107 are the base lane's, at the same places,
and the draw passes at 90%.
