.. ----------------------------------------------------------------------------
.. r39_top_clock_balance.rst    top clock balanced against the lanes' mean
.. ----------------------------------------------------------------------------

===============================================
R39 Top clock balanced against the lanes' mean
===============================================

1. Cause
========

The lane budgets count from the mean clock arrival at a lane's registers,
and the top's tree is meant to clock its own registers at that mean, within
the 0.15 ns of skew that the budgets allow. The tree builder, however,
balances each lane by the latest register of the lane's timing view. Its log
for the release layout (R36) gives the lanes' pins at 0.70 ns and the top's
registers up to 2.38 ns with 67 ps of skew, so it counted about 1.6 ns into
each lane, the view's maximum clock tree path at the slow corner (1.59 to
1.68 ns for input slews up to 0.17 ns). On the routed lane the mean of the
2,468 registers lies 1.44 ns after the clk pin at the slow corner, 0.91 ns
at the typical and 0.60 ns at the fast corner, with the latest register
about 0.17 ns later than the mean.

The top's registers were therefore clocked after the lanes' mean. R39 timed
the release build (commit e17ecf3, the layout of R30) again with the flat
run's sessions and measured the offsets below, each the mean of early and
late arrival less the lane's mean, at the slow corner. The run capture
registers were sampled at ``run_valid``, ``run_first`` and bits 0 and 7 of
``run_data``.

.. table:: Top registers against the lanes' mean, slow corner, R39

   ====================================================  ==============  ==============
   Registers                                             Release         R39
   ====================================================  ==============  ==============
   all 2,441 top registers                               +0.24 ns        -0.07 to +0.10
   run credit and run capture, ``u_lane0``, ``u_lane1``  +0.41 to +0.44  +0.07 to +0.11
   run credit and run capture, ``u_lane2``, ``u_lane3``  +0.29 to +0.33  +0.12 to +0.17
   ``coef_ready`` capture                                +0.14 to +0.20  -0.14 to +0.06
   ====================================================  ==============  ==============

The late run credit into ``u_lane0`` and ``u_lane1`` follows from the first
of these, and the early ``scan_out`` of ``u_lane0`` from the top's scan port
delays, which count from the mean over all registers of the flat design and
so moved with the top's registers. The path from ``u_lane0``'s chain to its
port on the south edge is the shortest of the lanes' scan paths.

2. Fix
======

After the tree is built and the strip SRAM gates have joined it, the top's
clock tree stage delays each lane's ``clk`` pin by ``sg13g2_buf_4`` cells,
to the nearest buffer, until the top registers that launch its run credit
and capture its runs lie 0.30 ns after the lane's mean (commits 990ba8d and
376614e). The stage finds these registers from the fanin of ``run_credit``
and the fanout of the run outputs, and takes the lane's mean as the pin's
arrival plus 1.44 ns. The 0.30 ns is the budgets' 0.15 ns plus about 0.2 ns
by which the estimates at that stage read the east registers later against
the lane pins than the routed tree does. The settings are in the clock tree
part of the top's configuration. The stage writes
``build/top/reports/lane_clocks.rpt``, in ns at the slow corner:

.. code-block:: text

   pin              before    after   target     runs buffers
   u_lane0/clk       0.721    0.981    0.991    2.731       2
   u_lane1/clk       0.729    0.990    1.003    2.743       2
   u_lane2/clk       0.696    0.834    0.902    2.642       1
   u_lane3/clk       0.729    0.867    0.906    2.646       1

On the routed top the lanes' pins are clocked 0.93 to 1.11 ns after the port
at the slow corner, against 0.77 ns before, and the top's port registers
keep their mean of 2.629 ns (2.631 ns before). The routed clock report
(``build/top/reports/final_clock_arrivals.rpt``) now ends with each lane's
mean against its run registers, which lie after it as below.

.. table:: Run registers after each lane's mean, routed clock report, R39

   =======  =======  =======  =======  =======
   Corner   lane 0   lane 1   lane 2   lane 3
   =======  =======  =======  =======  =======
   slow     +0.132   +0.094   +0.183   +0.136
   typ      +0.056   +0.026   +0.096   +0.064
   fast     +0.010   -0.010   +0.046   +0.026
   =======  =======  =======  =======  =======

The stage stops with an error when 20 buffers leave a pin early. It was
seen to stop so once, on a copy of the stage given a lane mean insertion
of -5.00 ns.

3. Results
==========

The flat run on the flow's parasitics (``make flat-timing``) gave the figures
below, first on the release build and then on the layout of the fix.

.. table:: Flat run of the release build on the flow's parasitics, R39

   =====  ======  ==========  =========  ==============  =============  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   =====  ======  ==========  =========  ==============  =============  =============
   func   slow    +0.023      +0.153     +0.978          +0.461         2
   func   typ     +1.021      +0.120     +3.002          +0.279         1
   func   fast    +1.608      +0.064     +3.888          +0.173         0
   shift  slow    +0.691      +0.153     +27.731         +0.461         2
   shift  typ     +3.092      +0.120     +29.552         +0.279         1
   shift  fast    +4.402      +0.064     +30.438         +0.173         0
   =====  ======  ==========  =========  ==============  =============  =============

.. table:: Flat run of the fix on the flow's parasitics, R39

   =====  ======  ==========  =========  ==============  =============  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   =====  ======  ==========  =========  ==============  =============  =============
   func   slow    +0.023      +0.227     +0.885          +0.785         0
   func   typ     +1.073      +0.124     +2.745          +0.440         0
   func   fast    +1.633      +0.064     +3.685          +0.241         0
   shift  slow    +0.605      +0.227     +27.436         +0.785         0
   shift  typ     +2.998      +0.124     +29.295         +0.440         0
   shift  fast    +4.331      +0.064     +30.235         +0.241         0
   =====  ======  ==========  =========  ==============  =============  =============

On sign-off's parasitics
(``make flat-timing-signoff``, with the top extracted by ``signoff run
signoff/pwu_top.toml --only timing`` and the lane's extraction of R36, whose
lane layout is unchanged) the fix gave the figures below. R36 found no miss
there either, with +0.071 ns setup and +0.060 ns hold.

.. table:: Flat run of the fix on sign-off's parasitics, R39

   =====  ======  ==========  =========  ==============  =============  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   =====  ======  ==========  =========  ==============  =============  =============
   func   slow    +0.071      +0.202     +0.947          +0.761         0
   func   typ     +1.053      +0.113     +2.760          +0.406         0
   func   fast    +1.604      +0.050     +3.572          +0.211         0
   shift  slow    +0.584      +0.202     +27.497         +0.761         0
   shift  typ     +2.984      +0.113     +29.310         +0.406         0
   shift  fast    +4.303      +0.050     +30.122         +0.211         0
   =====  ======  ==========  =========  ==============  =============  =============

The six misses are closed as below. No session gave a reader warning, and
the 512 drivers without parasitics in each are the window SRAMs' unloaded
port A outputs.

.. table:: Port groups of the six misses, flow's parasitics, R39

   ========================  ======  ===========  =======  ======
   Port group                Corner  Bound (ns)   Release  Fix
   ========================  ======  ===========  =======  ======
   ``u_lane0/run_credit``    slow    at most 1.0  1.006    0.679
   ``u_lane1/run_credit``    slow    at most 1.0  1.015    0.666
   ``u_lane0/scan_out``      typ     at least 0   -0.026   +0.222
   ========================  ======  ===========  =======  ======

Each figure is the worst over the group's pins and holds in both modes.

The least margins left are at the run outputs and the run credit. On
sign-off's parasitics ``run_data`` of ``u_lane1`` takes 1.236 ns of its
1.3 ns at the slow corner, and ``run_credit`` arrives 0.036 ns after the
lanes' mean at the fast corner against an early bound of 0. Sign-off's own
timing of the top (``--only timing``) passed all its 8 groups with +0.120 ns
setup and +0.062 ns hold, against +0.191 and +0.071 ns in R36. Its worst
setup path is the strip SRAM read into ``u_strip_out0.entry[112]``, the same
kind of path as in R36. The flow's final report reads +0.087 ns setup and
+0.056 ns hold (+0.097 and +0.059 ns before).

4. Trials
=========

The trials below were routed and timed on the flow's parasitics and were
not kept.

.. table:: Trials, R39

   =============================================  ====================================================
   Lane pin delay                                 Result
   =============================================  ====================================================
   two ``sg13g2_buf_8``, 0.20 ns at every lane    run credit and scan misses closed, but
                                                  ``u_lane2/rst_n`` at 2.422 ns against 2.4 ns and the
                                                  flow's final setup -0.120 ns on an APB read path
   three ``sg13g2_buf_8``, 0.30 ns at every lane  no budget miss, but flat setup -0.011 ns at
                                                  ``src_tvalid`` and +0.008 ns in the flow at
                                                  ``u_lane3`` to ``scan_out[18]``
   lanes' mean on the mean of the top's           16 misses: run outputs of ``u_lane2`` and
   registers, 0.38 ns by the estimates            ``u_lane3`` up to 1.383 ns against 1.3 ns, and their
                                                  run credit up to 40 ps early
   =============================================  ====================================================

The run outputs bound the delay from above, because the capture registers
carry hold delay cells that the layout's early bounds put on every run
output. The input ports of the top bound it too, since their budgets count
from the flat design's mean, which the lanes pull later.

5. Unchecked
============

The lane's mean insertion of 1.44 ns is a figure of the present lane and
must be measured again when the lane changes (the flat run's lane reference
less the arrival at the lane's clock pin). The lane was not signed off again,
since its layout is unchanged. The lane's timing views were written one
corner a session, as the logs of stages ``12_model_slow``, ``_typ`` and
``_fast`` show: each read only its corner's cell and SRAM Liberty and its
corner's SPEF. Sign-off ran its timing groups alone, so DRC, LVS, IR drop
and the other groups were not run on the new layout.
