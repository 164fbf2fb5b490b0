.. ----------------------------------------------------------------------------
.. r21_top_west_region.rst    width of the top's west region from routing
.. ----------------------------------------------------------------------------

==================================
R21 Top west region set by routing
==================================

1. Cause
========

The top was placed on the outline of the floorplan derivation, with a west
region of 113.28 um that holds 64% of the netlist with scan. Placement
repairs filled it to 86.2%. A global route of that placement, with no
detailed route, overflowed by 41,561 tracks. Nearly all of it was upright
demand in the west region (31,399 tracks) and east-west demand in the
channels between the lanes (1,289 tracks). The west region carries the
coefficient and window broadcast to all four lanes over the height of the
die, and its upright tracks were too few for it.

2. Trials
=========

Each trial placed the top anew with only the utilization target changed, so
that the floorplan script derived the west width from it, and then routed it
globally. Overflow is in tracks over the router's adjusted capacity. The
first six rows held back 0.65 of Metal2, 0.50 of Metal3 and 0.15 above, the
others 0.50 of Metal2.

.. table:: West region trials

   ==========  ===========  =========  ==========  =========  ============
   Target      West width   Die area   Placement   Overflow   Placed WNS
                            (mm2)      density                (ns)
   ==========  ===========  =========  ==========  =========  ============
   64%         113.28 um    6.015      0.72        41,561     -0.151
   46%         189.12 um    6.153      0.72        9,703      -0.101
   40%         229.44 um    6.224      0.72        1,214      -0.118
   36%         263.52 um    6.285      0.72        72         -0.110
   33%         295.20 um    6.342      0.72        581        -0.123
   30%         332.64 um    6.410      0.72        297        -0.121
   36%         263.52 um    6.285      0.72        34         -0.110
   36%         263.52 um    6.285      0.60        1,148      -0.125
   36%         263.52 um    6.285      0.66        439        -0.181
   36%         263.52 um    6.285      0.80        408        -0.105
   38%         245.76 um    6.253      0.72        371        -0.129
   34%         284.16 um    6.322      0.72        34         -0.111
   ==========  ===========  =========  ==========  =========  ============

Below about 40% the overflow no longer falls with the width. What is left
sits in a few gcell columns in front of the lanes' west edges, where the
upright broadcast turns into the lanes' Metal3 and Metal5 pins and where the
TopMetal1 straps' via stacks take 7 of about 20 upright tracks a gcell. It
moves with each placement, and neither a lower nor a higher placement
density reduced it.

3. Decision
===========

The target is 34%, which gives a west region of 284.16 um. The derivation
in the floorplan stage is unchanged: the west width is still the one at
which the netlist with scan fills the target share of the rows west and east
of the lane stack. Only the target now comes from the routing trials above
instead of from area.

.. table:: Outline at 34%

   ============================================  ==============================
   Item                                          Value
   ============================================  ==============================
   cell area with scan                           221,963 um2
   own free area                                 653,511 um2
   utilization of the netlist with scan          34.0%
   utilization after placement repairs           42.4%
   west region, channels, east region            30.4%, 4.5%, 77.2%
   sign-off's utilization                        87.8%
   die                                           3,512.16 x 1,800.12 um
   die area, aspect ratio                        6.322 mm2, 1.95
   ============================================  ==============================

The figures are those of the project's floorplan check on the top placed
against the routed lane's views. That placement's WNS on ideal clocks is
-0.172 ns. The trials above were placed against the placed lane's views.
Two further changes came out of the later route (R22): the strip pins sit on
Metal5 in even steps over their lane, and the router holds back 0.30 of
Metal2 and Metal3 and 0.05 above. With them the first global route of the
finished top overflowed by 0 tracks.

4. Open
=======

- The project's floorplan check still holds the top to 64 +- 2% of the
  netlist with scan, so it now reports a miss at 34.0%. Its target for the
  top has to follow this record.
- Each row is one placement. The noise between neighbouring targets (33%
  and 30% routed worse than 36% and 34%) is larger than the trend below 40%,
  so 34% is the best of these trials, not a bound.
