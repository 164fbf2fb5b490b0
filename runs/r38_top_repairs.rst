.. ----------------------------------------------------------------------------
.. r38_top_repairs.rst    the top's placement repairs by net class
.. ----------------------------------------------------------------------------

=========================================
R38 Top placement repairs by net class
=========================================

1. Cause
========

The release top starts at 63.9% of its own rows and leaves legal placement
at 77.8%, against the floorplan check's ceiling of 70% (R30, R36). ``make
repairs-top`` counts the cells that the repairs after placement add, by the
net that each one serves, and holds the own rows and each region to 70%. On
the release layout it found the repairs below, 54,514 um2 over the cells as
global placement left them, and failed with the own rows at 77.8%, the west
region at 75.2% and the east region at 78.5%.

Four classes came from nets that the repairs built without a plan:

* the two constant nets, of 620 and 272 SRAM pins, became 888 tie cells,
  one for each pin;
* the reset of 2,441 registers and the scan enable of 2,540 pins were
  buffered by slew and fanout repair, with 601 and 554 cells;
* each of the 162 broadcast nets to the lanes got about four repeaters,
  because a single-strength register drove 1.3 mm of wire on the repair's
  estimate.

2. Fixes
========

Each fix finds its nets by driver and loads, and the top alone runs it,
because its settings are in the top's configuration.

.. table:: Fixes

   ==================================================  ===============================
   Fix                                                 Where
   ==================================================  ===============================
   a tie cell beside each group of up to 8 pins of     ``flow/top/ties.tcl``
   one instance within 50 um, kept from repair
   the resets and the scan enable as trees of fanout   ``flow/top/buffer_trees.tcl``
   8 built by halving the loads of each region, the
   east tree fed along the middle channel by a
   repeater every 300 um, kept from repair
   one ``sg13g2_buf_8`` beside each broadcast          ``flow/top/broadcast.tcl``
   register, driving the lane pins on Metal4 to
   TopMetal1, kept from repair
   cell area logged after each step                    ``flow/common/detail_place.tcl``
   lane diodes joined to nets kept from repair         ``flow/top/global_route.tcl``
   ==================================================  ===============================

The repeater spacing of the broadcast and the trunks is derived in the
specification, section 8.1.

3. Results
==========

The table below gives the repairs of the release layout and of the layout
of commit f5d8262, both counted by ``make repairs-top`` in R38.

.. table:: Placement repairs by net class

   ==============================  ==============  ==========  =============  ==========
   Net class                       Cells, release  Cells, R38  um2, release   um2, R38
   ==============================  ==============  ==========  =============  ==========
   broadcast to the lanes          679             199         10,328         4,218
   source, pose and strip ports    250             247         2,023          2,007
   run and credit nets             1               1           24             24
   resets                          601             389         7,860          4,222
   scan enable                     554             376         4,032          3,304
   constants                       888             154         6,445          1,118
   clock-gate enables              0               0           0              0
   timing repair                   516             281         5,391          4,763
   other nets                      1,654           1,434       18,413         15,691
   all                             5,143           3,081       54,514         35,346
   ==============================  ==============  ==========  =============  ==========

Timing repair holds the logic that setup repair rebuilt, its delay cells and
the area that sizing added, less the cells that it removed.

.. table:: Rows after placement, cells over rows

   ==========  =======  =====
   Rows        Release  R38
   ==========  =======  =====
   own         77.8%    72.4%
   west        75.2%    70.9%
   channels    6.6%     4.9%
   east        78.5%    72.3%
   ==========  =======  =====

The log of the legal placement gives what each step added in R38: port
buffers 2,729 um2, the planned nets 12,089 um2, design repair 10,624 um2
and setup repair 9,904 um2.

The layout was carried through detailed route (``make layout-top route-top
gds-top``). The final global route had no overflow after its first round,
the router left 0 violations and 0 antenna violations, and the ECO stage
inserted no cell. The table below compares it with the release.

.. table:: Routed top

   =================================  ===============  ===============
   Figure                             Release (R36)    R38
   =================================  ===============  ===============
   standard cells, routed             16,067           14,651
   cell area, routed                  281,724 um2      275,108 um2
   flow's final setup, slow           +0.097 ns        +0.115 ns
   flow's final hold, fast            +0.059 ns        +0.068 ns
   flow's recovery, worst             +0.90 ns         +1.95 ns
   own power on the workload, typ     23.8 mW          24.7 mW
   sign-off setup / hold              +0.191 / +0.071  +0.138 / +0.075
   =================================  ===============  ===============

The own power is from sign-off's power group alone (``--only power``),
26.00 mW in all with 1.32 mW of strip SRAMs, because the run had no lane
sign-off to take the lanes' power from. The release figure is R36's
229.57 mW less its 205.75 mW of macros. Clock power rose from 6.61 to
7.36 mW, most of the rise of 0.86 mW, while the reset and scan-enable
trees do not switch in func. The cause in the clock tree was not looked
into.

Sign-off's slack and electrical groups (``--only slack,electrical``)
passed all 64 items in both modes. The worst recovery is +2.086 ns and the
worst removal +0.392 ns in func, and no pin exceeds its slew, capacitance
or fanout of 8. Both modes hold ``scan_en`` constant, so neither times its
tree. ``make scan-enable-top`` times it in shift with the port free and the
scan inputs' budget of 8 ns, for each clock at the slow and fast corners.

.. table:: Scan enable in shift, R38

   ======  ======  ======================  =====================
   Clock   Ends    Setup, slow / fast      Hold, slow / fast
   ======  ======  ======================  =====================
   clk     2,446   +26.949 / +29.762 ns    +1.195 / +0.437 ns
   pclk    90      +29.262 / +30.760 ns    +1.439 / +0.554 ns
   ======  ======  ======================  =====================

The check failed as it should with the shift clock cut to 9 ns (``make
scan-enable-top-broken``, -4.051 ns), and ``make repairs-top`` failed on the
release layout.

The broadcast did not keep to its upper layers: the router laid 65% of the
wire of its lane-side nets on Metal4, 29% on Metal5 and 6% on TopMetal1,
because the west region has about 50 TopMetal1 tracks. Timed with the
flow's lane budgets, which keep a reserve of 0.60 ns, on the flow's slow
extraction, the worst broadcast pins are below.

.. table:: Broadcast pins against the flow's lane budgets, slow corner

   ==============  ====  ====================  =========
   Pins            Pins  Release (R36 layout)  R38
   ==============  ====  ====================  =========
   ``coef_*``      296   -0.164 ns             -0.450 ns
   ``win_*``       304   -0.132 ns             -0.185 ns
   ``row_wr_*``    44    +0.138 ns             +0.016 ns
   ``cfg_*``       4     +0.190 ns             +0.200 ns
   ==============  ====  ====================  =========

Both layouts stay inside the budget itself, which is the reserve larger,
but the single repeater gives away 0.29 ns on the coefficient pins.

The flat run of the top with the four lanes (``make flat-timing``, the
flow's SPEF) found no budget miss and no negative slack in any of its six
sessions. It then failed as it must, because the pending list still names
the six budget misses of R30, which this layout no longer has.

.. table:: Flat run of R38, the flow's SPEF

   =====  ======  ==========  =========  ==============  =============  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   =====  ======  ==========  =========  ==============  =============  =============
   func   slow    +0.023      +0.224     +1.004          +0.778         0
   func   typ     +1.288      +0.046     +2.766          +0.430         0
   func   fast    +1.811      +0.066     +3.778          +0.253         0
   shift  slow    +1.295      +0.224     +27.859         +0.778         0
   shift  typ     +3.408      +0.046     +29.316         +0.430         0
   shift  fast    +4.577      +0.066     +30.328         +0.253         0
   =====  ======  ==========  =========  ==============  =============  =============

The lane runs the same legal placement script. Rebuilt with it, its
placed DEF, routed DEF, netlist, abstract and timing views came out the
same as the release's, and its GDS passed ``scripts/gds_same.py`` against
the release GDS.

4. Trials not kept
==================

.. table:: Trials at placement, own rows after repairs

   ======================================================  ================
   Trial                                                   Own rows
   ======================================================  ================
   ties (20 um groups) and planned trees                   74.9%
   broadcast on Metal4 to TopMetal1 alone                  76.0%
   one repeater per broadcast net at the lanes' middle     76.2%
   strip SRAM clock lead of 0.40 ns on ideal clocks        74.8%
   reset tree leaves of ``sg13g2_buf_1``                   74.0%
   scan enable second level of ``sg13g2_buf_2``            75.9%
   setup repair at placement without buffering             72.5%
   ======================================================  ================

The broadcast layers alone left the repeaters as they were, since the
single-strength registers still drove the whole net. The 158 repeaters at
the lanes' middle drew every broadcast net to one place, and the global
route stopped with 459 tracks over after three rounds. With the SRAM lead,
setup repair closed every path on ideal clocks and spent 1,100 buffers on
it.

Setup repair at placement without buffering (``-skip_buffering``) added
10,351 um2 rather than 9,904 um2, by sizing and rebuilt logic instead, and
in the lane the same option left overflow at global route.

The trial on the scan enable's second level shows how far setup repair at
placement moves the total. The scan enable is constant in func, so that
level cannot change a func path, yet the own rows went from 72.4% to 75.9%,
nearly all of it in other nets and in setup repair, because the legalized
cells stood elsewhere. Differences of 3% between layouts are therefore
within the noise of that step, while the four planned classes, which no
timing repair touches, fell by 15,803 um2.

5. Setup margin
===============

With ``setup_margin`` at 0.05 ns rather than 0.30 ns, set locally and not
kept, the same placement routed with no overflow and 0 router violations.
The repairs after the clock tree and at global route then left 272,483 um2
of cells rather than 275,108 um2, and the ECO stage added 95 cells, to
273,383 um2 against 275,108 um2. The margin therefore holds 1,725 um2 of
the routed cells, 0.5% of the own rows, and the flow's final setup slack
fell from +0.115 ns to +0.004 ns.

6. Open
=======

The own rows and both regions stay over 70% (own 72.4%, west 70.9%, east
72.3%), so ``make repairs-top`` fails and the floorplan check's item stays
on the pending list. Of the 35,346 um2 that remain, 15,691 um2 lie on nets
that no class names: high-fanout selects of the readout and the intake,
SRAM data and output pins and long chain wires. Setup repair on ideal
clocks adds about 10,000 um2 and varies by 3% of the rows from one layout
to the next. The flow's final setup slack is +0.115 ns on its own
parasitics. Sign-off's extraction was used for its slack, electrical and
power groups alone, and the flat run was not repeated on it.
