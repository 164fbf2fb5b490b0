.. ----------------------------------------------------------------------------
.. r13_lane_routed_timing.rst    lane setup after routing and extraction
.. ----------------------------------------------------------------------------

=================================
R13 Lane timing after routing
=================================

1. Run
======

The lane was routed by ``flow/common/detail_route.tcl`` and extracted by
``flow/common/final.tcl`` with the platform's ``rcx_patterns.rules``, which
hold one nominal model. The same SPEF serves every corner. Figures are the
flow's own, in one session with the slow, typical and fast corners loaded.

2. Estimates against extraction
===============================

The first routed lane missed setup, although global routing had shown
+0.17 ns. The worst path ran from ``u_run_expand.exp_col_base[10]`` to
``u_win_addr.address_fill[4]``, and its loads grew on every stage:

.. table:: Loads on the worst path (pF)

   ==========================  ============  ==========
   Driver                      Global route  Extracted
   ==========================  ============  ==========
   ``rebuffer4726/Y``          0.05          0.073
   ``rebuffer4728/Y``          0.08          0.131
   ``_35985_/Y``               0.02          0.038
   arrival at the register     6.89 ns       7.61 ns
   ==========================  ============  ==========

The estimates used the platform's wire values alone, which read about 40%
less capacitance than extraction. A higher setup margin at global routing
(0.35 ns) made it worse, because the repair then sized more cells down for
area on paths that the estimate showed as fast. With the extraction rules
loaded for the estimates (the ``wire_model`` hook of the router) the same
path read 7.88 ns at global routing, and global route and extraction then
agreed to within 0.04 ns.

.. table:: Setup at the slow corner by run

   =========================================  ============  ===========  ===========
   Run                                        Global route  Routed WNS   Routed TNS
   =========================================  ============  ===========  ===========
   platform wire values, margin 0.05 ns       +0.173 ns     -0.112 ns    -0.320 ns
   platform wire values, margin 0.35 ns       +0.337 ns     -0.205 ns    -0.624 ns
   extraction rules in the estimates          +0.078 ns     +0.044 ns    0
   and the read register clocked late (R11)   +0.169 ns     +0.156 ns    0
   =========================================  ============  ===========  ===========

3. SRAM read path
=================

With the SRAM clock 0.41 ns early alone, the read path was the worst of the
lane, at +0.044 ns in the flow and +0.020 ns at sign-off::

   Startpoint: u_win_mem.u_ram_p1_w0.u_macro
   Endpoint: u_win_mem.rd_data[80]$_DFF_P_
      0.99    0.99   clock network delay (propagated)
      5.56    6.55 ^ u_win_mem.u_ram_p1_w0.u_macro/B_DOUT[16]
      0.07    6.62 v rebuffer14758/Y (sg13g2_inv_1)
      0.36    6.98 ^ rebuffer14759/Y (sg13g2_inv_2)
      1.25    7.70   clock network delay (propagated)
     -0.46    7.04   library setup time
              0.04   slack (MET)

Clocking the read register one buffer later (R11) moved the read paths to
about +0.17 ns, level with the reciprocal's paths.

4. Results
==========

.. table:: Routed lane

   ==========================  =========  =========  =========
   Item                        slow       typ        fast
   ==========================  =========  =========  =========
   setup WNS                   +0.156 ns  +1.606 ns  +2.156 ns
   setup TNS                   0          0          0
   hold WNS                    +0.216 ns  +0.172 ns  +0.089 ns
   ==========================  =========  =========  =========

Detailed routing ended with no violation and no antenna violation, on
1,700,117 um of wire and 281,276 vias, with 40,591 standard cells and
517,920 um2 of cell area.

5. Not checked
==============

The extraction is nominal at every corner, while sign-off takes 1.12 and
0.88 times its capacitance at the slow and fast corners.
