.. ----------------------------------------------------------------------------
.. r37_parasitic_correlation.rst    flow's wire and timing model against sign-off
.. ----------------------------------------------------------------------------

=================================================
R37 Correlation of the flow's model with sign-off
=================================================

1. Cause
========

On the release layouts of R36 the flow's final report read +0.013 ns setup
on the lane and +0.097 ns on the top, where sign-off read +0.272 and +0.191
ns. Each level was timed again at the slow corner alone, with the wires read
before the constraints as sign-off reads them, and with the Liberty and the
SPEF taken from the flow or from sign-off. With sign-off's pair the figures
were sign-off's to the picosecond. With the flow's pair the router's timer
gave the same as OpenSTA on the top and 0.01 ns less on the lane.

.. table:: Worst setup slack of the release layouts, slow corner

   =============================  ====================  =========  =========
   Liberty                        SPEF                  Lane (ns)  Top (ns)
   =============================  ====================  =========  =========
   kit's (the flow's)             flow's                +0.023     +0.077
   kit's                          sign-off's            +0.071     +0.119
   platform's (sign-off's)        flow's                +0.212     +0.183
   platform's                     sign-off's            +0.272     +0.191
   =============================  ====================  =========  =========

The flow read the cells' Liberty from the kit's ``libs.ref``, a later
revision than the platform's files that sign-off reads. Its tables give 2 to
5% more delay a stage and a little more pin capacitance, 0.20 ns on the
lane's worst path and 0.07 to 0.11 ns on the top's. The flow scaled the
slow corner's resistance by 1.17 and the fast corner's by 0.83, where
sign-off keeps the nominal resistance at every corner. The final report read
the constraints before the extracted wires, so the port budgets of the top's
``clk`` counted from ``u_plane_seq.coef_data[25]`` at 2.176 ns rather than
from sign-off's ``u_apb_regs.clamp[31]`` at 2.270 ns. In sign-off's order the
flow's own model read +0.077 ns on the top, not +0.097 ns.

Net by net, the router's nominal extraction matched sign-off's in resistance
to 0.5% and on nets of 20 fF and more in capacitance to 1%. Smaller nets read
up to 15% more capacitance. A fit over every net put the excess at 0.025 to
0.036 fF for each via cut, which sign-off's extractor leaves out, and Metal4
0.006 to 0.009 fF per micron low. The same fit of sign-off's SPEF gives
0.44 ohm per micron on Metal2 to Metal5, 20 ohm a cut on Via1 to Via4 and
4 ohm on TopVia1. The platform's wire values, which the estimates used, give
0.6 to 2.5 ohm per micron and 2 ohm a cut, so the lane's estimates read 0.3
times sign-off's resistance and the top's, scaled by 1.15, 1.7 times.

2. Fixes
========

The fixes below went into one layout of both levels, rebuilt from the
release's netlists with ``make layout-lane views-lane layout-top route-top
gds-top``. Sign-off's timing groups (``signoff run ... --only timing``) were
run on it, the lane first.

.. table:: Fixes

   ==========================================================  ===================================
   Fix                                                         Where
   ==========================================================  ===================================
   cells timed with the platform's Liberty at every stage      ``flow/common/kit.tcl``,
                                                               ``load.tcl``, ``load_corners.tcl``
   sign-off's cut resistance in every estimate                 ``flow/common/load_corners.tcl``
   corner factors R x1.00, C x1.12 (slow) and x0.88 (fast)     ``flow/common/extract.tcl``
   via cut capacitance taken off, Metal4 0.010 fF/um added     ``flow/common/extract.tcl``
   constraints read after the extracted wires                  ``flow/common/final.tcl``
   top's layer values fitted to sign-off's SPEF                ``flow/top/wire_rc.tcl``
   register pins on an input port net moved behind a buffer    ``flow/common/cts.tcl``
   repair margins derived again (section 4)                    ``flow/lane/config.tcl``,
                                                               ``flow/top/config.tcl``
   ==========================================================  ===================================

The buffer at the clock tree stage was needed once the Liberty changed.
Setup repair at placement then hung three of the lane's reset pins on
``rst_n`` itself. The port's net is kept, so hold repair left their removal
check at -0.034 ns at the fast corner.

The Metal4 term was set from the timing rather than from the fit alone. At
0.0075 fF per micron the top's ``u_apb_regs.read_hold[11]``, whose path runs
long on Metal4, read 0.022 ns more slack than sign-off. At 0.010 it read
within 0.02 ns on both levels.

3. Results
==========

``make correlation`` times each level in one session a corner on the flow's
SPEF and on sign-off's, and compares them and sign-off's own figures with
the bounds of the specification (section 9.1). ``make correlation-broken``
gives it the lane's slow SPEF with the old resistance factor, which fails as
it must::

   FAIL build/lane/correlation/broken_slow.spef: extracted R is 1.165 times sign-off's at slow, beyond 2%
   PASS correlation rejected the SPEF with the old resistance factor

The table below gives the slack on the release's layouts (before, R36) and
on the rebuilt layouts (after). The differences are flow minus sign-off on
sign-off's 100 worst endpoints.

.. table:: Slack against sign-off, before and after

   =====  =====  ==================  ==================  ================  ================
   Level  Check  Flow's report (ns)  Sign-off (ns)       Most pessimistic  Most optimistic
   =====  =====  ==================  ==================  ================  ================
   lane   setup  +0.013 / +0.239     +0.272 / +0.249     -0.354 / -0.050   -0.023 / +0.003
   lane   hold   +0.078 / +0.032     +0.100 / +0.031     -0.035 / -0.001   +0.000 / +0.006
   top    setup  +0.097 / +0.121     +0.191 / +0.133     -0.080 / -0.014   +0.000 / +0.018
   top    hold   +0.059 / +0.092     +0.071 / +0.092     -0.060 / -0.000   +0.005 / +0.013
   =====  =====  ==================  ==================  ================  ================

The flow's figures after are those of its final report, which loads the
three corners in one session. There the budgets count from the register
nearest the mean at every loaded corner, and the top's hold read 0.010 ns
above a session of the fast corner alone (+0.082 ns), against sign-off's
+0.092 ns. No port is among the 100 worst endpoints after. In the third
round the lane's ``scan_out[4]`` read 0.117 ns below sign-off, 0.08 ns of it
from the timer's count of the budget's reference register (specification,
section 9.1).

The wires compare as below at the slow corner, as median ratios to sign-off's
on nets of 20 fF and more, and as the change in the worst stage delay on the
200 worst setup paths when the flow's SPEF replaces sign-off's under the same
Liberty and timer.

.. table:: Wires against sign-off at the slow corner, before and after

   ======================================  =================  =================
   Figure                                  Lane               Top
   ======================================  =================  =================
   extraction, C                           0.998 / 1.004      0.979 / 1.006
   extraction, R                           1.165 / 0.996      1.164 / 0.995
   placed estimate, C                      0.892 / 0.889      0.933 / 0.993
   placed estimate, R                      0.292 / 0.958      1.672 / 0.969
   global-route estimate, C                0.902 / 0.908      0.968 / 1.076
   global-route estimate, R                0.299 / 1.032      1.717 / 1.151
   broadcast (coef), total C               1.216 / 1.113      0.978 / 1.009
   broadcast (coef), worst wire delay      +0.5 / +0.4 ps     +45.2 / -9.1 ps
   stages, worst wire delay                +21.1 / -6.4 ps    +2.7 / +0.9 ps
   stages, worst cell delay                +32.5 / +15.7 ps   -10.8 / +13.7 ps
   ======================================  =================  =================

The reset, scan enable, run and strip nets read within 4 ps of sign-off's
wire delay after the fixes, as before. The lane's estimates still count the
slow corner at the nominal capacitance (0.89 to 0.91 times sign-off's) and
the fast one at 1.14 to 1.17 times, because the router's own estimate from
the extraction rules has one value for every corner.

The layout took four rounds to reach the bounds. Each row below is one
rebuild of both levels and one run of sign-off's timing groups.

.. table:: Rounds

   =================================================  ================  ================
   Round                                              Lane setup, hold  Top setup, hold
   =================================================  ================  ================
   Liberty, factors, constraint order, top values     flow hold -0.034  not run
   and the port buffer                                +0.162, +0.052    +0.170, +0.030
   and the via capacitance and cut resistance         +0.132, +0.082    +0.075, +0.104
   and Metal4 at 0.0075 fF/um                         +0.132, +0.082    +0.132, +0.057
   Metal4 at 0.010 fF/um and the new margins          +0.249, +0.031    +0.133, +0.092
   =================================================  ================  ================

The figures are sign-off's, in ns, but for the first round, which stopped at
the flow's own hold miss.

4. Margins
==========

The margins were derived from the slack of the estimates against the routed
slack of the fourth round, on the corrected model.

.. table:: Repair margins

   ==================  ========  ========  =================================================
   Margin              Before    After     Reason
   ==================  ========  ========  =================================================
   lane setup          0.05 ns   0.10 ns   routed lane 0.08 ns below its placed estimate
   lane route setup    0.05 ns   0.12 ns   routed lane 0.11 ns below its global-route
                                           estimate
   lane hold           0.10 ns   0.10 ns   0.02 ns lost to routing, SRAM inputs need 0.10
   top setup           0.30 ns   0.05 ns   both estimates read below the routed top
   top hold            0.10 ns   0.10 ns   0.04 ns lost from global route to routing
   ==================  ========  ========  =================================================

The defaults in ``load_corners.tcl`` are unchanged, since both levels set
their own. The lane went from 39,693 to 39,473 cells and the top from 16,067
to 16,556.

5. Open and unchecked
=====================

Only sign-off's timing groups ran on the new layouts. DRC, LVS, antennas,
IR drop, the routed netlists' equivalence, the flat run, the views check and
the other steps of ``make signoff`` were not run, nor the floorplan check
on the top's rows after the repairs. The lane's hold slack fell from +0.100
to +0.031 ns, on the scan input of ``u_ctrl.bank_coef[278]``. Synthesis, the
flat run and the views check still read the kit's Liberty. The picture of the
placed lane was not redrawn.
