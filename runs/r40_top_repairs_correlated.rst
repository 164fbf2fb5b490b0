.. ----------------------------------------------------------------------------
.. r40_top_repairs_correlated.rst    top repairs at 70% on the correlated model
.. ----------------------------------------------------------------------------

=====================================================
R40 Top repairs at 70% on the correlated wire model
=====================================================

1. Cause
========

The planned ties, trees and broadcast repeaters of R38 were joined with the
wire model and Liberty of R37 and the lane clock delays of R39 (commit
288912a). Together they left the top's own rows at 73.7% after the
placement repairs, against the ceiling of 70%, with the east region at
75.1%. The cell area log of the legal placement stage showed where it went.

.. table:: Cell area after each step of the legal placement, commit 288912a

   ========================  ==========  ==========
   Step                      Area (um2)  Added
   ========================  ==========  ==========
   placement                 220,328
   port buffers              223,057     2,729
   planned nets              235,146     12,089
   design repair             245,790     10,644
   setup repair              260,506     14,716
   ========================  ==========  ==========

Setup repair on the placement found 448 failing endpoints, and 340 of them
were strip readout registers (``u_strip_outN.entry``) fed by the strip
SRAMs, which the clock tree clocks 0.40 ns early (``strip_clock_early``).
On ideal clocks that lead is missing, so the readout paths read 0.32 ns
short. Most of the rest lay behind the pose commit enable, a net of 511
loads that slew repair had turned into a chain of 20 buffers in series
(6.7 ns from ``commit_pending`` to ``ready_coef[131]``). The repair then
sized every cell of the design together, most of them on paths that met,
which the router's log states for this step.

2. Fixes
========

Three changes went in (commits 9d1d323 and 9595afa):

* Logic nets of over 32 loads get a planned tree of ``sg13g2_buf_2`` to
  ``sg13g2_buf_8`` over their own loads, by the tree builder of the resets
  (43 nets, 433 buffers). Unlike the reset and scan-enable trees, these stay
  open to sizing by the later repairs.
* Setup repair on the placement sees the strip SRAMs' planned lead, as a
  clock latency of -0.40 ns on their clock pins. Failing endpoints fell
  from 448 to 26.
* Setup repair on the placement changes only the cells of failing paths
  (``place_setup_local``, the option in ``tools/layout_hooks.tcl``).

3. Trials
=========

Each trial was one layout of the top from its placement to GDS on the
lanes of R37, at 4 threads. Trials A and B were judged and set aside before
the fixes above.

.. table:: Trials on the top's legal placement, own rows after the repairs

   =====  =========================================  ========  =====  =====  ============  ===========
   Trial  Change                                     Own rows  West   East   Routed cells  Flow setup
   =====  =========================================  ========  =====  =====  ============  ===========
   start  commit 288912a                             73.7%     71.2%  75.1%  277,284 um2   +0.007 ns
   A      no setup repair on the placement           69.6%     68.7%  69.0%  no route      n/a
   B      area recovery after setup repair           73.7%     71.2%  75.1%  274,952 um2   +0.038 ns
   C      logic trees                                73.8%     n/a    n/a    n/a           n/a
   D      C and the SRAM lead                        74.5%     72.6%  75.0%  n/a           n/a
   E      D and failing paths only (kept)            69.9%     68.8%  69.6%  273,062 um2   +0.082 ns
   F      E without the logic trees                  69.6%     68.7%  69.0%  275,274 um2   +0.200 ns
   G      E with ``sg13g2_buf_1`` reset leaves       69.7%     68.7%  69.4%  274,098 um2   +0.023 ns
   =====  =========================================  ========  =====  =====  ============  ===========

Trial A moved the timing repair to the clock tree stage, which then stood
at 265,822 um2 and -0.715 ns before the repairs on the global routes, and
its final global route kept 2 tracks over after 3 rounds. In trial B the
recovery changed no cell, because setup still failed. In trial D the setup
repair added 16,678 um2 for its 26 failing endpoints (2,837 cells resized,
1,080 buffers). Trial E was kept over F and G because it has the least
routed cell area, and because F leaves the 511-load chain to the repairs
after the tree.

4. Result
=========

Trial E rebuilt on main (commit 9595afa) gave the same figures. The own
rows hold 69.9% after the placement repairs, within the floorplan check's
70% by 0.1 point, so the row ``floorplan_top_utilization_after_placement_repairs``
was dropped (commit 7c6006c).

.. table:: Top at commit 9595afa against release 1.2 (R36)

   ===========================================  ===============  ===============
   Figure                                       R36              R40
   ===========================================  ===============  ===============
   own rows after the placement repairs         77.8%            69.9%
   west / east region after the repairs         75.2% / 78.5%    68.8% / 69.6%
   own rows with every routed cell              78.4%            76.0%
   routed standard cells                        16,067           14,640
   routed cell area                             281,724 um2      273,062 um2
   flow's final setup / hold                    +0.097 / +0.059  +0.082 / +0.118
   sign-off timing, setup / hold                +0.191 / +0.071  +0.118 / +0.113
   flat run, lane budget misses (flow SPEF)     6                0
   ===========================================  ===============  ===============

Sign-off's timing groups on this layout (``signoff run --only timing``) all
passed. The flat run on the flow's parasitics misses no lane budget in its
six sessions, with func slow setup +0.007 ns and crossing slack of at least
+0.669 ns and +0.264 ns.

5. Not checked and weaknesses
=============================

The margin to the 70% ceiling is 0.1 point, and trials E to G differ by
more than that, so a later change to the top's netlist or floorplan can
cross it again. The routed layout, with the clock tree, hold and antenna
cells, fills 76.0% of the own rows; the ceiling applies after the
placement repairs, as the plan defines it. The sign-off setup slack of the
top fell by 0.073 ns from R36, less than 2% of the period, on a strip
SRAM read path as in R36. The whole sign-off of this layout is R41.
