.. ----------------------------------------------------------------------------
.. floorplan.rst    outline of both levels from the trial synthesis
.. ----------------------------------------------------------------------------

=====================================
Outcrop-PWU floorplan derivation
=====================================

1. Method
=========

Each level is sized so that its synthesized netlist, with every flop but a
synchronizer's first stage turned into its scan twin, fills a set share of
the free area: 62% in a lane and 64% in the top's own area. The free area is
the area of the placement rows once they are cut around the macros and their
5.04 um halos, that is the core less the macro footprints and halos. At the
top, the own area is the rows west and east of the lane stack. The rows in
the channels between the lanes are kept for repeaters and the clock tree and
are counted apart. Cell areas are LEF outlines.

The floorplan stage derives the outline itself. It builds the floorplan once
at the width in the level's settings, measures the cell area with scan and
the free area, and builds it again at the width that meets the target. Only
one length changes with the netlist at each level: the lane's width, because
its SRAM block keeps to the east edge, and the top's west region. The figures
below are those of ``build/lane/outline.rpt`` and ``build/top/outline.rpt``,
checked by ``scripts/check_floorplan.py`` on the stage databases.

2. Trial syntheses
==================

Four lane netlists came out of synthesis during this work, and the outline
was derived from each. The first two would not have fitted the
specification's 7.0 mm2. The last two were synthesized at W = 8, and the
last is the one now placed.

.. table:: Lane netlists and the outlines they give

   =========  =========  =========  ==============  ============  ===========  ========
   sha256     Cells      Flops      Area with scan  Lane width    Top die      Top area
   =========  =========  =========  ==============  ============  ===========  ========
   286ab165   58,928     5,076      839,766 um2     4,284.00 um   4,884.00 um  8.79 mm2
   a29f77e2   47,647     4,355      685,876 um2     3,681.60 um   4,134.24 um  7.44 mm2
   02851a31   35,534     2,468      474,825 um2     2,855.52 um   3,308.64 um  5.96 mm2
   1f37bda0   35,909     2,469      483,149 um2     2,888.16 um   3,341.28 um  6.02 mm2
   =========  =========  =========  ==============  ============  ===========  ========

The top die of the first row keeps the specification's 260.16 um west
region, and the other two rows use the west region derived in section 4.
The top netlist was the same in the last three rows.

3. Lane
=======

3.1 Netlist
-----------

The lane was derived from the netlist below.

.. table:: Lane trial synthesis

   ============================  ==================================================================
   Item                          Value
   ============================  ==================================================================
   netlist                       ``build/synth/pwu_lane/synth.v``, run width 8
   sha256                        1f37bda0389747176b5008f7922b0202bfb0e996af144aabf9dfc19e84750ea2
   cells                         35,909 (2,469 flops, 9 clock gates, 389 buffers)
   cell area, as synthesized     447,311 um2
   cell area, with scan          483,149 um2 (2,469 flops swapped)
   window SRAMs                  4 x 702.83 x 136.97 um = 385,066 um2
   ============================  ==================================================================

3.2 Height
----------

The 2 x 2 SRAM block sets the height. The south row (MX) sits on the core's
lower edge and the north row (R0) on its upper edge, so that every pin faces
the central channel.

.. table:: Lane height

   ============================  ============
   Item                          um
   ============================  ============
   core height (109 rows)        412.02
   SRAM rows (2 x 136.97)        273.94
   central channel               138.08
   die height                    419.58
   ============================  ============

3.3 Width
---------

The rows cut out around the four SRAMs and their halos take 409,822 um2
from the core, so the free area of a lane of die width W is
(W - 1.92) x 412.02 - 409,822 um2.

.. table:: Lane width at 62%

   ============================  ==============================================
   Item                          Value
   ============================  ==============================================
   free area needed              483,149 / 0.62 = 779,273 um2
   die width (0.48 um sites)     2,888.16 um
   free area reached             779,366 um2
   utilization with scan         62.0%
   lane area                     2,888.16 x 419.58 um = 1.212 mm2
   ============================  ==============================================

The west part, up to the SRAM block, is 1,439 um wide. The SRAM block spans
1,416.1 um (two macros and a 10.08 um gap), and the output register column
east of it is 32.05 um wide.

4. Top
======

4.1 Netlist
-----------

The top was derived from the netlist below, which holds the four lanes as
instances of the lane's abstract.

.. table:: Top trial synthesis

   ============================  ==================================================================
   Item                          Value
   ============================  ==================================================================
   netlist                       ``build/synth/pwu_top/synth.v``
   sha256                        2e64f038e797d5adddd7e7f343f82b6607f6237215dc4c917c7af5b4ef4b91f7
   cells                         9,785 (2,491 flops, 10 clock gates, 534 buffers)
   cell area, as synthesized     185,907 um2
   cell area, with scan          221,963 um2 (2,484 flops swapped, 7 synchronizer first stages kept)
   strip SRAMs                   8 x 416.64 x 118.78 um = 395,908 um2
   ============================  ==================================================================

4.2 Regions
-----------

The lanes are stacked from the south with 30.24 um channels. The east region
is set by the strip SRAM pairs: two SRAMs turned upright (118.78 um wide,
416.64 um tall), their halos and a logic channel of 87.14 um between them.
Its rows hold 155,316 um2. The west region takes the rest of the own area.

.. table:: Top outline at 64%

   ============================  ==============================================
   Item                          Value
   ============================  ==============================================
   own area needed               221,963 / 0.64 = 346,817 um2
   east region rows              155,316 um2
   west region width             113.28 um (rows 192,025 um2)
   own area reached              347,341 um2, utilization 63.9%
   lane channel rows             131,007 um2, not counted
   die width                     113.28 + 2,888.16 + 339.84 = 3,341.28 um
   die height                    2 x 15.54 + 4 x 419.58 + 3 x 30.24 = 1,800.12 um
   die area                      6.015 mm2
   aspect ratio                  1.86
   ============================  ==============================================

All lengths are multiples of the site width and the lane positions fall on
the top's Metal3 and Metal5 tracks, so that every lane's pins lie on a track.

5. Placement
============

Both levels were placed on these outlines, with the slow corner, 5% OCV and
0.2 ns of setup uncertainty, under ideal clocks. The top was timed with the
lane's slow timing view of the placed lane.

.. table:: Placed levels

   ====================================  ==============  ==============
   Item                                  Lane            Top
   ====================================  ==============  ==============
   standard cells                        40,067          15,865
   cell area                             505,485 um2     296,529 um2
   utilization of the free area          64.9%           85.4%
   sign-off's utilization                74.9%           92.6%
   WNS                                   -0.035 ns       -0.151 ns
   TNS                                   -0.038 ns       -23.742 ns
   worst group                           SRAM read       strip SRAM read
   scan chains                           5 of 493-494    2 of 1,198, 1 of 88
   ====================================  ==============  ==============

Placement repairs add 4.6% to the lane's cells and 34% to the top's. At the
top they are mostly repeaters on the coefficient and window broadcast to the
four lanes (1,770 um tall) and on the few nets from the west region to the
east one, and they fill the west region to 86.2% and the east region to
77.9%. That is over the check's ceiling of 70%. A trial with the west region
at 189.12 um (``build/top/wide``) placed the top at 63.7% of its own area
(west 53.4%, east 80.8%) on a die of 6.15 mm2, with a WNS of -0.101 ns, so
a wider west region fits within 7.0 mm2. The east region stays full either
way, because its width is set by the SRAM pairs alone. The top's worst paths
run from a strip SRAM's output (5.42 ns from its clock at the slow corner)
into the readout registers, and moving the scan pins alone moved that slack
between -0.08 and -0.15 ns, so it is set by the SRAM and not by the
floorplan.

Three changes were made on the way to these figures. The first two were
measured on the second netlist of section 2, the third on the placement
above.

.. table:: Placement decisions

   ===================================  ==========================  ===========================
   Change                               Before                      After
   ===================================  ==========================  ===========================
   lane ports buffered                  lane win_data pin 0.22 pF   0.018 pF
   top placement without timing drive   top WNS -3.08 ns            -0.067 ns
   scan order along a Hilbert curve     top scan wire 334 mm        49 mm
   ===================================  ==========================  ===========================

Without a buffer at each port, a lane input showed the top its whole internal
net, and four lanes on one broadcast wire drew hundreds of repeaters. The
top's timing-driven placement repaired its long nets while the cells still
lay in a heap, which took 40% more area. Chains cut by x and walked in bands
crossed the die once per band at the top, where the flops lie in a west and
an east cluster. In the lane the Hilbert order gives 70.2 mm of scan wire
against 57.2 mm for the bands, which is accepted for one order at both
levels. The scan wire figures are sums of distances between placed flops on
the same global placement.

6. Check
========

The project's check held both placed levels to these targets. The lane
passed every item. The top missed only the utilization after repairs
(85.4% against at most 70%). It was also seen to fail on two databases made
for the purpose in ``build/lane/crowded``: the full flow with the lane sized
for 85% instead of 62%, and the placed lane with the south SRAM
``u_ram_p0_w0`` turned to R0 and ``run_valid`` moved to the west edge.

.. table:: Check on databases made to fail

   ==========================  ====================================  ================  ========
   Database                    Item                                  Measured          Target
   ==========================  ====================================  ================  ========
   lane sized for 85%          utilization of the netlist with scan  85.0%             62 +- 2
   lane sized for 85%          utilization after placement repairs   89.0%             <= 68
   turned SRAM, moved pin      SRAM orientation                      3 of 4            4 of 4
   turned SRAM, moved pin      pins on their edges                   405 of 406        all
   ==========================  ====================================  ================  ========

Both runs exited with status 1.

Sign-off's early run (``make early``) on both placed DEFs ended SIGNOFF
PARTIAL, with lock, sdc, constrained and exceptions passed and placement not
applicable (the kit needs no taps). It noted that ``rst_n`` and ``presetn``
at the top are timed by set_max_delay alone.

7. Not yet checked
==================

Nothing here has been routed, so pin access on the upright strip SRAMs
(R90 and R270), the density of the top's west region and the channels
between the lanes are untested by the router. Timing is ideal-clock timing
on placement estimates, and the top's view of the lane is the placed lane's
model, so every top figure is an estimate. The lanes' chains hold about 494
flops, well under the 1,500 planned, because the chain count is fixed by the
lane's five scan ports and W = 8 halved the flops.
