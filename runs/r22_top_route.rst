.. ----------------------------------------------------------------------------
.. r22_top_route.rst    top clock tree, routing, GDS and timing sign-off
.. ----------------------------------------------------------------------------

==================================
R22 Top from placement to GDS
==================================

1. Run
======

The top placed on the outline of R21 was taken to an assembled GDS by the
stages after placement (clock tree, global route, detailed route, final
extraction, GDS). Every stage after placement loads the slow, typical and
fast corners together. The lanes are the routed lane's abstract and timing
views, read as below, and its layout is merged into the top's GDS.

.. table:: Lane views used

   ==========================  ==============
   File                        sha256 (start)
   ==========================  ==============
   pwu_lane.lef                e368dc2d4aad
   pwu_lane_slow.lib           7b8e0784532d
   pwu_lane_typ.lib            0650d200e85f
   pwu_lane_fast.lib           5fa6a396577d
   pwu_lane.gds                d5168e879e9e
   ==========================  ==============

These are the lane's second routed handoff. Its GDS was streamed again
afterwards with the same shapes (14,180,776 below ``pwu_lane``), and the top's
GDS was merged again with it. The wire value trial of section 4 ran on the
first handoff. From the placed database to the merged GDS the
stages take about a minute.

2. Clock tree
=============

``clk`` has one tree over the west region, the lanes' clock pins and the
east region, with clusters of at most 8 sinks, buffers ``sg13g2_buf_4``,
``_8`` and ``_16`` and a skew bound of 0.15 ns: 399 buffers, 2,403 sinks,
4 to 13 levels and 47 mm of wire. ``pclk`` has its own tree of 23 buffers
over its 92 sinks in the APB corner. The constraints are read again once
the tree stands, so that the port budgets count from the mean arrival, and
setup and hold are then repaired at all three corners (setup margin
0.05 ns, hold margin 0.10 ns).

The lanes' clock pins are balanced by the insertion delay of the lane's
timing view (about 1.42 ns late at the slow corner). The table below gives
the late arrival of the rising edge on the routed and extracted top, as
measured by ``flow/top/clock_report.tcl``
(``build/top/reports/final_clock_arrivals.rpt``).

.. table:: Clock arrival on the routed top (ns)

   ==========================================  ============  ============  ============
   Pins                                        slow          typ           fast
   ==========================================  ============  ============  ============
   clk port registers, mean (714)              2.024         1.296         0.882
   clk port registers, spread                  0.317         0.171         0.080
   pclk port registers, mean (79)              0.647         0.412         0.277
   pclk port registers, spread                 0.090         0.065         0.042
   lane clock pins                             0.69 to 0.72  0.44 to 0.46  0.29 to 0.30
   lane view insertion, late                   1.42          0.93          0.65
   lane registers after the top's mean         0.08 to 0.12  0.07 to 0.09  0.06 to 0.08
   strip SRAM clock pins ahead of that mean    0.44 to 0.64  0.27 to 0.40  0.18 to 0.26
   ==========================================  ============  ============  ============

3. Strip SRAM clocks
====================

The strip SRAMs are clocked through ``pwu_clock_gate`` instances
(``u_strip_bufN.u_ram_a`` and ``u_ram_b``). The eight gates' clock pins are
taken off the clock while the tree is built. Each gate then climbs the tree
above the nearest register of its strip buffer, one net at a time, until its
SRAM's clock pin leads that register by 0.40 ns at the slow corner. Nets
that already drive 8 pins are passed over. The gates joined four or five
levels above their register, and the nets they joined are kept from the
repairs. A level is 0.1 to 0.2 ns, so the SRAMs of quarters 0 and 2 lead by
up to 0.64 ns rather than 0.40.

The first run joined the gates to full nets, and sign-off's electrical
check failed on ``clkbuf_5_1_0_clk`` with a fanout of 9. Passing over full
nets cured it.

The strip SRAM read path, which missed by 0.151 ns on the placed top, is now
the worst setup path at sign-off with 0.228 ns to spare
(``u_strip_buf3.u_ram_b.u_macro`` to ``u_strip_out3.entry[29]``).

4. Repairs
==========

Setup repair after the tree thins the reset distribution on its way out.
With the second lane handoff it left the recovery paths from
``u_core_reset_sync.sync`` 1.19 ns short, which the global route stage only
mended afterwards. The stage now rebuilds the buffers and repairs setup a
second time before hold, and ends with 0.173 ns of setup slack.

The wire values behind the repairs were changed after the first sign-off
timing run. With the platform's wire values, the flow's final timing showed 0.426 ns of
setup slack, and sign-off found a miss of 0.088 ns from
``u_apb_regs.read_ack`` to ``u_apb_regs.read_hold[13]``. On that path a
``sg13g2_a22oi_1`` and three ``sg13g2_buf_1`` drove 64 to 96 fF of wire,
and sign-off read 15 to 18% more load on these nets than the flow's own
extraction, with vias of 20 ohm against the platform's 2. The flow's
arrival was 7.25 ns, sign-off's 7.94 ns.

The repairs of the clock tree and global route stages estimate with the
platform's layer values scaled by corner (resistance 1.15 and capacitance
1.20 at slow, 1.00 at typical, 0.90 at fast) and sign-off's via resistances
(``flow/top/wire_rc.tcl``). The first try scaled all three corners up, which
also made hold look easier than it is, and left 0.038 ns of hold.

.. table:: Sign-off timing by wire values (ns)

   =====================================  =========  ========  ===================
   Wire values of the repairs             Setup      Hold      Worst setup end
   =====================================  =========  ========  ===================
   platform's                             -0.088     0.111     ``read_hold[13]``
   scaled up at every corner              0.040      0.038     strip SRAM read
   scaled by corner                       0.230      0.078     strip SRAM read
   =====================================  =========  ========  ===================

5. Global route and antennas
============================

Before global routing an ``sg13g2_antennanp`` is placed beside each lane
input, just outside the lane's halo, and beside each gate that a lane
output drives: 1,790 diodes. The lane's abstract now carries antenna values
of its own, but the diodes stay, because the top's wires into a lane are
judged only by what that abstract states.

The router holds back 0.30 of Metal2 and Metal3 and 0.05 of the layers
above, and runs up to 100 rounds against overflow. The incremental routes
after repair leave overflow behind, so a full route of the final cells
makes the guides. It is run again while it leaves a track over, up to three
times, and the stage stops with an error if overflow remains. The first
route only times the repairs and may keep a track over. Its one track lay in
the west region in front of ``u_lane2``.

.. table:: Global routes of the final run

   ================================  ==================
   Route                             Overflow (tracks)
   ================================  ==================
   first route, before the repairs   1
   final route, first round          2
   final route, second round         0
   ================================  ==================

The upright strip SRAM pairs (R90 and R270) were tried at the first global
route. No gcell of the east region was over capacity, and the detailed route
then reached every one of the 1,488 signal pins of the eight SRAMs, with no
open, dead end or violation there. The pairs stay upright. The only east
overflow of the earlier trials was on the strip ports: on Metal3, their
wires climbed the 5 um between the east SRAMs and the die edge. The strip
pins now sit on Metal5, which crosses the SRAMs, and that overflow is gone.

Antenna repair on the global routes found 6 violations and left none. The
antenna check after the detailed route found none. The kit's antenna deck,
made stricter so that it gives no credit for a diode, was run by KLayout on
the assembled GDS, lanes included, and found no marker in 14 minutes. That
deck was not first shown to flag a known antenna on this GDS.

6. Detailed route and GDS
=========================

Fill cells (``sg13g2_fill_8`` to ``_1``, no decap cells, whose Metal1
breaks M1.b) go in before the detailed route. The detailed route
ended with 0 violations, 1,592 mm of wire (Metal2 342 mm, Metal3 397 mm,
Metal4 549 mm, Metal5 268 mm, TopMetal1 37 mm, none on TopMetal2) and
144,580 vias. ``final.odb`` and ``final.def`` are written before extraction.

The top is streamed with the lane left empty and the lane's own GDS is then
merged in by KLayout (``flow/top/merge_gds.py``), which counts the
placements below ``pwu_top``.

.. table:: Assembled GDS

   =====================================  ==========  ========
   Cell                                   Placements  Expected
   =====================================  ==========  ========
   ``pwu_lane``                           4           4
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``    8           8
   ``RM_IHPSG13_2P_256x32_c2_bm_bist``    16          16
   =====================================  ==========  ========

7. Sign-off timing
==================

``signoff run signoff/pwu_top.toml --only slack,electrical,clocks`` on the
routed top ended SIGNOFF PARTIAL with the three checks passed (slack 45 of
45 items, electrical 19 of 19, clocks 16 of 16).

.. table:: Routed top

   ==========================  =====================================
   Figure                      Value
   ==========================  =====================================
   stage reached               routed, GDS assembled
   setup slack                 0.228 ns (slow), TNS 0
   hold slack                  0.089 ns (fast)
   global route overflow       0
   router violations           0
   clock latency, skew         2.033 ns, 0.334 ns
   port skew, clock slew       0.162 ns, 59.4 ps
   standard cells              17,204 (1,790 lane diodes among them)
   cell area                   284,311 um2
   die                         3,512.16 x 1,800.12 um, 6.322 mm2
   ==========================  =====================================

The flow's own final report reads 0.220 ns of setup and 0.072 ns of hold.
Its extraction uses the platform's rules, which read less load than
sign-off's.

8. Not checked
==============

- The kit's DRC and LVS decks, grid, IR drop, power and the other sign-off
  checks were not run on the top. Metal density fill was not added.
- The top is timed by the lane's Liberty views, not flat.
- The lane views are those of the table in section 1. A later lane
  handoff needs the top's stages run again from placement.
- The skew bound of 0.15 ns is not met at the port registers of ``clk``
  (0.317 ns at the slow corner), although sign-off's clock check passes.
