.. ----------------------------------------------------------------------------
.. r29_top_beats_64.rst    top at 64% with the coefficient beats, placed
.. ----------------------------------------------------------------------------

=====================================================
R29 Top at 64% with the coefficient beats, placement
=====================================================

1. Run
======

The coefficient set now reaches the lanes in four 64-bit beats (the
specification, section 4.3), so the broadcast to the four lanes has 162
wires in place of 352. The design of commit e33ff28 (RTL of 1d5c90f) was
built with ``utilization_target 0.64`` and the flow of R28, with one change
in the lane: its first global route gets 100 rounds against overflow, and
the markers of that route are removed before the antenna route, because the
router wrote them into the last route's report and stopped the flow on a
route that had no overflow.

The placed top was then routed globally by ``flow/top/cut_report.tcl``
(``CUT_OUT=build/cuts/p64_beats``), as in R24, and
``scripts/cut_report.py build/cuts/p64_beats`` gave the figures below.

.. table:: Outline at 64%

   ==========================  ====================
   Figure                      Value
   ==========================  ====================
   cells with scan             226,773 um2
   top's own free area         355,082 um2
   utilization                 63.9%
   west region                 117.60 um
   die                         3,291.36 x 1,800.12 um (5,924,835 um2)
   ==========================  ====================

2. Demand against supply
========================

Over the 129 cuts between the north edge of ``u_lane0`` and the south edge
of ``u_lane3`` the mean is 306.1 wires against 395.5 usable tracks, and no
cut is short. The worst cut (y 612.0 um) carries 345 wires against 393. The
table compares the mean wires by group with R24, the same outline before
the change.

.. table:: Mean wires across a cut of the west region at 64%

   =========  =====  =====
   Group      R24    R29
   =========  =====  =====
   broadcast  345.6  163.0
   lane       30.7   17.2
   local      85.8   79.5
   scan       31.0   35.1
   reset      8.1    8.2
   clock      1.1    3.1
   total      502.4  306.1
   usable     400.9  395.5
   =========  =====  =====

The cut report's route, with no repairs, ended with 3 tracks over (1 on
Metal2 and 2 on Metal4, all in the west region), against 18,509 in R24.

3. Global route of the flow
===========================

In the flow's global route stage the first route of the placement ended
with no overflow. After the repairs and the diodes the final route, three
full routes in a row, left 8, 8 and 4 tracks over the reserve, all on
edges that still had free tracks, and the stage stopped. The edges over
lay in one gcell row (y 684.0 to 691.2 um) across the west region, and in
the gcell columns at the west edge and at the lane edge.

A run of that stage with the stop turned into a message (not a flow stage)
gave the timing after the repairs: WNS -0.218 ns, TNS -1.239 ns at the slow
corner and hold +0.046 ns at the fast corner. The worst paths were lane
outputs into their capture registers (``captured_ret_count[35]`` -0.22 ns,
750 um from ``u_lane3``'s pin, behind a 0.95 ns hold delay cell), a status
counter capture (-0.16 ns), ``u_lane3/scan_in[0]`` (-0.14 ns) and
``u_lane3/coef_valid`` (-0.09 ns). After the clock tree the lanes' reset
pins missed their bound by up to 0.36 ns, hanging nine buffers deep in the
reset tree of the top's registers. The repairs at global route cleared that.

4. Trials that did not clear the overflow
=========================================

Two settings were tried on the same design, each judged at the final global
route. Neither is kept.

.. table:: Trials at global route

   ================================  =====================  ===============
   Trial                             Tracks over (rounds)   Tightest area
   ================================  =====================  ===============
   placement density 0.72 (R29)      8, 8, 4                117%
   placement density 0.66            2, then 4              117%
   density 0.66, ten final rounds    between 2 and 7        116% to 117%
   ================================  =====================  ===============

The overflow moved between rounds rather than falling, and the tightest
gcells (117% of what detailed routing can fill) hold few cells, so it is
set by the wires that pass there. The fixes that followed are in R30.
