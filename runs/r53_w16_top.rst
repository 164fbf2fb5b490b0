.. ----------------------------------------------------------------------------
.. r53_w16_top.rst    W16 top from floorplan to sign-off
.. ----------------------------------------------------------------------------

=====================================================================
R53 W16 top: floorplan, global route and sign-off
=====================================================================

1. Floorplan
============

The top's own rows start at 64%. With the W16 lane of R52 the lane stack
is 3,234.72 um wide, and the netlist with scan (225,916 um2 of the top's
own cells) gives a west region of 122.40 um beside the base's east region
of 339.84 um and channels of 22.68 um. The die is 3,696.96 x 1,777.44 um
(6,571,125 um2, aspect 2.08).

2. Global route
===============

With the base top's settings, the final global route kept 7 tracks over
on 6 upright gcell edges at the west die edge beside the source pins (x 0
to 7.2 um, y 662 to 691 um), on the broadcast nets, the clock root, a reset
tree net and ``src_tready``. Metal2 holding back 0.20 instead of 0.30 left
2 tracks over on 2 edges after three full routes. The west region is
0.48 um narrower than the base's, whose tightest area was 113%.

Trials in copies of the build, each from the floorplan to global route in
about a minute at 4 threads, gave the figures below. Setup is the flow's
slack at the slow corner after the route's repairs.

.. table:: Trials of the W16 top at global route

   =====  =================================================  ========  ==========
   Trial  Change                                             Overflow  Setup (ns)
   =====  =================================================  ========  ==========
   base   the base top's settings                            7         n/a
   0      Metal2 at 0.20                                     2         n/a
   a      west region 7.2 um wider, Metal2 at 0.30           0         -1.108
   b      west region 7.2 um wider, Metal2 at 0.20           0         -1.036
   a'     as a, east leaf groups held to 150 um              0         -0.526
   c      Metal2 at 0.20, east leaf groups held to 150 um    0         -0.229
   =====  =================================================  ========  ==========

Trials a and b missed recovery by 1.1 ns on the east reset tree. Placement
had left 16 credit registers of the strip buffers (``owed``,
``first_write``) in the channels between the lanes, 0.5 to 2 mm west of
their strips, and the tree's split gave one first-level inverter
(``sg13g2_inv_1``) one of them with seven loads at the strips:

.. code-block:: text

   8    0.36    2.24    1.76    7.96 ^ reset_tree_1_east_0_0/Y (sg13g2_inv_1)
                2.27    0.23    8.19 ^ u_strip_buf1.first_write$_DFF_PP0_/RESET_B

The trees are kept from repair, so the flow cannot mend such a leaf. The
tree builder now takes an optional span (``tree_leaf_span``), and a
first-level group of the east trees that is wider or taller is halved
again. With it at 150 um and Metal2 at 0.20 (trial c, both in
``w16/flow/top.tcl``), the base's west region routed with no overflow and
its tightest area at 116%. The span is unset for the base, whose trees are
unchanged. Trial c's worst setup path is the strip read data into its
capture register in the flow's path-delay group (-0.23 ns), with
+0.03 ns on the core clock.

3. Routed layout
================

``make w16-layout`` at 8 threads on commit 2213e73 then took the top to
GDS. The flow's final report gave +0.181 ns of setup at the slow corner
and +0.053 ns of hold at the fast corner, with 0 router violations and 0
antenna violations. After the placement repairs the top's own rows hold
69.96% (247,121 um2 in 353,242 um2), the west region 68.8%, the channels
3.1% and the east region 69.99%, all under the 70% ceiling, with 9.4%
grown over the netlist with scan (``make w16-repairs-top``). No margin is
left for a spread of placement draws (R54). The 19 spare groups (11 east, 7 west
and one in the APB corner) reach every held register within 149.8 um of
the 150 um reach (``make w16-spares``, R54). Twelve registers that
placement left in the channels between the lanes are held to no group, as
in the base, and the spare report lists them. The farthest, the credit
register ``u_strip_buf0.first_write``, is 1,603 um from its nearest group.

4. Sign-off
===========

``make w16-signoff-record`` signed off the top with ``--record`` on commit
ef5f262 after the lane, in 828 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 718 s
   PASS  drc          3 of 3 items passed, 742 s
   OPEN  mutants      1 of 2 items passed, 828 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN pwu_top_w16 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The goals included the frozen outline's die goal of 6,637,000 um2, which
the configuration gained before this run. A second whole run without
``--record`` (``make w16-signoff-top``, commit d7b8931) compared every
recorded figure:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 870 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN pwu_top_w16 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

.. table:: Sign-off of the W16 top, R53, beside the base top of R49

   ===========================  ========================  ==================
   Figure                       W16 top                   Base top (R49)
   ===========================  ========================  ==================
   setup slack, slow            +0.171 ns                 +0.134 ns
   hold slack, fast             +0.047 ns                 +0.040 ns
   die                          6,571,125 um2             5,733,310 um2
   top's own placed cells       275,807 um2, 14,647       n/a
   power at the workload        281.8 mW with the lanes   227.45 mW
   static IR drop, top          0.525% (limit 1.0%)       0.458%
   lines / branches covered     99.3% / 99.4%             99.2% / 99.4%
   mutants, draw / control      25/30, 19/20              24/30, 19/20
   DRC, LVS, antennas           none                      none
   ===========================  ========================  ==================

The worst setup path at sign-off runs from a strip SRAM's read data into
the serializer's entry register (+0.171 ns). The top's mutant draw leaves
survivors 2, 7, 12, 17 and 29 and control survivor 92, the base top's at
the same places, undecided at the proof's limit, and stays open on the
``tool:`` row ``pwu_top_w16:mutants:all`` in ``signoff/pending``. The base
top's draw, run again on the same day from its own command line
(``--only lock,design,bench,coverage,mutants``), left the same six
survivors as in R49 (24 of 30).
