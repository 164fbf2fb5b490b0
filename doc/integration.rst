.. ----------------------------------------------------------------------------
.. integration.rst    Outcrop-PWU integration notes for the chip
.. ----------------------------------------------------------------------------

=====================================
Outcrop-PWU integration notes
=====================================

1. Design
=========

Outcrop-PWU sits between the frame-store DMA and the DMD formatter. The chip
takes it as one hard block, ``pwu_top``, which contains four placed copies of
the hardened lane ``pwu_lane`` and 24 SRAMs. It is built at run width W = 8,
so a plane takes 256,000 / W = 32,000 cycles of runs. The source stream and
the pose port enter on the west edge, the four strip buses leave on the east
edge toward the column-quarter serializers, and APB and scan use the south
edge. The ports, registers and transfer rules are given in the interface
description. These notes cover what the chip around the block must provide
and what it receives. Release 1.5 adds revision 02h of the top, which
differs from release 1.4 in the top's metal layers alone (section 15).
Release 1.6 adds revision 03h, a further change of the top's metal layers
that mends its reset crossings (section 15.4), and the W16 derivative.
Release 1.7 adds revision 04h, a change of the metal layers that mends the
core-side read across a core reset (section 15.5), and gives the W16
derivative the same function, as the block of revision 04h built at W = 16
(section 16).

The figures of release 1.4 (outline, scan chains, spare cells, static IR
drop and power) come from its release run R46 (run record "R46 Release 1.4
built and signed off from a clean checkout"), which built commit b9aad10
from an empty build folder. The figures of release 1.3 (clock balance and
the flat run) come from its release run R42 (run record "R42 Release 1.3 built
and signed off from a clean checkout"), which built commit 2df24f0 from an
empty build folder with every step but one passing. The other figures come
from the release run R32 (run record "R32 Release build
and sign-off of both levels"), which built commit cc600e2 from an empty
build folder and ran the whole sign-off on it. Its routed levels are the
lane with netlist ``build/lane/final.v`` c0f1bab0bffa and the top with
``build/top/final.v`` 4c1d7966ae39 (netlists and other files are named by
the first 12 digits of their SHA-256), and sign-off gave the figures that
R31 had recorded for the same layouts. Sign-off passed ``pwu_lane`` and
left ``pwu_top`` open on one item, the top's surviving mutants (24 of 30
caught against 26). One step of the run failed, the flat run on sign-off's
parasitics (section 12.2). The release runs R33 and R36 built the same GDS
of both levels again and gave the same figures, with every step passing.
Release 1.3 keeps the outline of R32 and rebuilt the
layouts of both levels. Other figures are derived from the specification or name their run record.

2. Outline and pins
===================

2.1 Outline
-----------

The die is 3,225.60 x 1,777.44 um (5.733 mm2, aspect ratio 1.81), from
``build/top/final.def`` of R46. The floorplan derives the west region's
width so that the top's own cells with scan fill 64% of the rows outside
the lane stack (226,112 of 354,091 um2 in ``build/top/outline.rpt``), which
gives 122.88 um. Release 1.3's lanes were 70.56 um wider (section 11.1),
and its die 3,296.16 um wide. R29 placed the top at that outline once the coefficients
moved in beats, and R30 routed it with the lanes' west pins spread along
the edge, the capture registers of the lane outputs beside their pins and
channels of 22.68 um between the lanes. The regions are listed below.

.. table:: Regions

   ============  ====================  ====================  ==================================================
   Region        x (um)                y (um)                Contents
   ============  ====================  ====================  ==================================================
   west region   0 to 122.88           0 to 1,777.44         source and pose intake, distributor, plane
                                                             sequencer, broadcast registers, core reset
                                                             synchronizer level with the middle of the lane
                                                             stack, APB register file in the south-west corner
   lanes         122.88 to 2,885.76    15.54 to 1,761.90     ``u_lane0`` at the south to ``u_lane3`` at the
                                                             north, 22.68 um channels between them
   east region   2,885.76 to 3,225.60  0 to 1,777.44         strip SRAM pairs beside their lanes, strip writers
                                                             and readout
   ============  ====================  ====================  ==================================================

2.2 Pins
--------

The block has 380 signal pins, 181 inputs and 199 outputs, and the supply
pins of section 9. Every signal pin is a shape 0.20 um wide along its edge
that reaches 0.72 um into the die. The north edge has no pins. The table
below gives each interface's pins as placed in ``build/top/final.def`` of
R32, with the span of the pin centers along the edge. The top's abstract
(``build/top/pwu_top.lef``) holds the same 380 shapes.

.. table:: Pins by interface

   ========================================  ===========  =====  ============================  ========================
   Pins                                      In, out      Edge   Layers                        Span (um)
   ========================================  ===========  =====  ============================  ========================
   ``src_*``                                 67, 1        west   Metal3 (57), Metal5 (11)      y 529.62 to 674.94
   ``clk``                                   1, 0         west   Metal5                        y 888.72
   ``rst_n``                                 1, 0         west   Metal3                        y 889.98
   ``pose_*``                                34, 1        west   Metal3 (34), Metal5 (1)       y 1,048.74 to 1,591.38
   ``strip0_*``                              1, 35        east   Metal5                        y 35.70 to 414.96
   ``strip1_*``                              1, 35        east   Metal5                        y 477.96 to 857.22
   ``strip2_*``                              1, 35        east   Metal5                        y 920.22 to 1,299.48
   ``strip3_*``                              1, 35        east   Metal5                        y 1,362.48 to 1,741.74
   ``apb_*``                                 47, 34       south  Metal2 (54), Metal4 (27)      x 11.04 to 114.72
   ``pclk``                                  1, 0         south  Metal4                        x 30.72
   ``presetn``                               1, 0         south  Metal2                        x 32.16
   ``scan_mode``                             1, 0         south  Metal2                        x 122.40
   ``scan_in[19:0]``, ``scan_out[19:0]``     20, 20       south  Metal2 (20), Metal4 (20)      x 122.40 to 141.60
   ``scan_en``                               1, 0         south  Metal2                        x 249.12
   ``scan_out[22:20]``                       0, 3         south  Metal2 (1), Metal4 (2)        x 460.32 to 464.16
   ``scan_in[22:20]``                        3, 0         south  Metal2 (2), Metal4 (1)        x 520.80 to 521.76
   ========================================  ===========  =====  ============================  ========================

``clk`` and ``rst_n`` enter in the channel between ``u_lane1`` and
``u_lane2`` (y 877.38 to 900.06), with the source pins south of them and
the pose pins north. Each strip bus lies within the height of its own lane.

3. Clocks and resets
====================

3.1 Clocks
----------

The block takes the clocks below.

.. table:: Clocks

   =====  =========  ======  =====================================================
   Clock  func       shift   Entry
   =====  =========  ======  =====================================================
   clk    155 MHz    25 MHz  west edge at y 888.72 um, Metal5, core clock
   pclk   50 MHz     25 MHz  south edge at x 30.72 um, Metal4, APB clock, used
                             only in the south-west corner
   =====  =========  ======  =====================================================

``pclk`` may run at any frequency up to 50 MHz and needs no phase relation
to ``clk``, and every crossing between them is made inside the block.
``pclk`` may also stop. Planes then go on with the configuration last
staged, but APB accesses and ``CTRL`` changes wait until it runs again.

3.2 Insertion delay
-------------------

The block's port budgets count from the mean arrival of each clock at the
block's registers (interface description, section 11), so the chip's timing
should take that arrival as the block's clock latency. The clock report of
the routed top in R39 (``build/top/reports/final_clock_arrivals.rpt``)
gives the arrival at the registers on the block's port paths for each
corner, as below.

.. table:: Clock arrival at the port registers (ns)

   =====  ======  =========  =====  =====  =====
   Clock  Corner  Registers  Mean   Min    Max
   =====  ======  =========  =====  =====  =====
   clk    slow    714        2.629  2.479  2.739
   clk    typ     714        1.637  1.551  1.701
   clk    fast    714        1.064  1.019  1.099
   pclk   slow    77         0.660  0.637  0.684
   pclk   typ     77         0.418  0.399  0.438
   pclk   fast    77         0.280  0.267  0.293
   =====  ======  =========  =====  =====  =====

The tree builder balances each lane by the latest register of its timing
view, while the lane budgets count from the mean of the lane's registers.
The top's clock tree stage therefore delays each lane's clock pin by up to
two buffers, until the top's registers of that lane's run credit and runs
are clocked just after the lane's mean. In R39 they lie 0.07 to 0.17 ns
after it at the slow corner, where they lay 0.29 to 0.44 ns after it before
(run record R39).

The lane's mean is taken as the arrival at its clock pin plus the lane's
insertion, which the lane's build reports for each corner in
``build/lane/reports/clock_insertion.rpt``. The insertion is the mean of
early and late clock arrival over the lane's 2,468 flops, clock gates and
SRAMs left out, less the arrival at the loads of the lane's ``clk`` port, on
the routed lane's own extraction. The top's clock tree and routed clock
report stages read it at each build and take it among their inputs, so a
changed lane reruns them. They stop when the report is missing or does not
parse, when a corner is absent, or when a figure lies outside 0.30 to
3.00 ns or the figures do not fall from the slow to the fast corner. R39
used a setting of 1.44, 0.91 and 0.60 ns at the slow, typical and fast
corners instead, measured once on the lane of release 1.2. The same
report gives ``clk`` at the lanes' clock pins 0.927 to 1.106 ns after the
port at the slow corner, 0.579 to 0.701 ns at the typical corner and 0.383
to 0.469 ns at the fast corner, ``u_lane0`` and ``u_lane1`` with two buffers
and the others with one. The top's Liberty views carry the insertion as the
minimum and maximum clock tree path of ``clk`` and ``pclk``. Sign-off's
timing, on its own parasitics, gives a mean ``clk`` arrival of 2.304, 1.451
and 0.975 ns at the slow, typical and fast corners, against which its clocks
check measures the same 714 port registers, and 0.605, 0.383 and 0.258 ns
for ``pclk`` (``build/signoff/pwu_top/report.json`` in R39). Its ``clk``
figures lie 0.33, 0.19 and 0.09 ns below the layout's.

3.3 Synchronizers
-----------------

The block holds seven two-stage synchronizers, listed below. Their first
stages are left out of the scan chains.

.. table:: Synchronizers

   ========================================  =====  ========================================================
   Instance                                  Clock  Synchronizes
   ========================================  =====  ========================================================
   ``u_core_reset_sync``                     clk    release of ``rst_n``, placed at the west region's
                                                    east edge level with the ``clk`` pin, its stages
                                                    at (106.56, 888.30) and (119.52, 888.30) um
   ``u_apb_reset_sync``                      pclk   release of ``presetn``, placed beside the ``pclk``
                                                    pin, its stages at (17.76, 18.90) and
                                                    (30.72, 18.90) um
   ``u_apb_regs.u_core_out_of_reset_sync``   pclk   the core-in-reset flag. The core reset clears the
                                                    first stage at once, and the second, without reset
                                                    from revision 03h on, takes it at the next ``pclk``
                                                    edge (revisions 01h and 02h clear both at once). Set
                                                    two ``pclk`` edges after the release
   ``u_apb_regs.u_cfg_request_sync``         clk    request of the configuration handshake
   ``u_apb_regs.u_cfg_ack_sync``             pclk   acknowledge of the configuration handshake
   ``u_apb_regs.u_read_request_sync``        clk    request of a core-side register read. Without reset
                                                    in revision 04h, so that after a core reset it gives
                                                    the request's level
   ``u_apb_regs.u_read_ack_sync``            pclk   acknowledge of a core-side register read
   ========================================  =====  ========================================================

The configuration word, the read select and the read value cross as data
that is held for the whole handshake. From revision 03h on the configuration
word and the read value have no reset, so that the other domain's reset
cannot change them while they are taken. In revision 04h the core side
answers a read request only once it has seen the request low after a core
reset, so the read value is not loaded again under an acknowledge that
``pclk`` took before the reset. The constraints bound every path
between ``clk`` and ``pclk``, and the wire from each reset pin to its
synchronizer, to 6.45 ns with no hold relation. The five synchronizers of
the register file lie in the south-west corner, with their cells placed
between x 36 and 99 um and y 75 and 110 um. The release of the core reset
leaves its synchronizer through the OR gate with ``scan_mode``, which is
placed at (139.20, 884.52) um in the channel between ``u_lane1`` and
``u_lane2``. The places are those of R32.

3.4 Resets
----------

``rst_n`` and ``presetn`` are asynchronous and active low. The chip may
drive them from any source without synchronizing them first. Assertion is
asynchronous, and the release takes effect at the second rising edge of the
domain's clock, so the clock must run for a reset to end. The two resets
need no order, and either may be applied alone at any time and for any
length. While ``scan_mode`` is 1 both synchronized resets are held inactive.

Each reset alone has the effects below. The interface description, section
9, gives them port by port.

.. table:: One reset alone

   =========  ===============================================  ===============================================
   Reset      While it lasts                                   After the release
   =========  ===============================================  ===============================================
   rst_n      pipelines, strip buffers, pose buffers, row      the APB side sends the configuration again, and
              counts, core counters and the staged             no plane starts before it is staged. The source
              configuration are cleared. ``src_tready``,       intake waits for ``src_tuser``. Core-side APB
              ``pose_ready`` and ``stripN_tvalid`` are low,    accesses fail for two more ``pclk`` edges.
              and a strip being sent is cut off without
              ``stripN_tlast``. Core-side APB accesses
              complete at once with ``apb_pslverr`` from
              the first ``pclk`` edge after the assertion
              (revisions 01h and 02h: from the assertion).
   presetn    ``CTRL`` and ``SCRATCH`` return to 0 and         the default configuration (enable 0) is
              ``apb_pready`` is low. Planes go on with the     staged, the plane in progress finishes and no
              configuration last staged.                       further plane starts.
   =========  ===============================================  ===============================================

After both resets the block is idle with ``CTRL.enable`` at 0. A plane
starts once software has written ``CTRL`` with enable 1 and the fill value,
and a pose update has been committed. ``STATUS.staged`` shows that the
configuration has reached the core.

4. Source stream
================

The frame-store DMA sends each source plane as 800 rows of 20 beats of 64
bits, with ``src_tuser`` on the first beat and ``src_tlast`` on the last beat
of every row. The lanes use one source row per output row, that is 20 beats
in 320 / W cycles. At W = 8 the DMA must therefore supply one beat every two
cycles on average (4.96 Gbit/s at 155 MHz). It may send faster, because the
intake takes up to one beat a cycle.

The window lets the source run ahead of the lanes. By the row rules of the
specification (section 3.6) the distributor may write a source row up to 38
rows beyond the lanes' retired output rows, while a lane needs rows only up
to 26 beyond the row that it issues. The retired row trails the issued row
by one (interface description, section 12.2), so the source can lead the
lanes' needs by 38 - 1 - 26 = 11 rows. A source that has run ahead can
therefore pause for about 11 output rows (435 cycles at W = 8) without
slowing a plane. The same margin lets the first 27 rows of the next plane be
written while the lanes finish the current one, so a plane boundary does not
wait for the window as long as the source is ahead. A longer pause, or a
source slower than the lanes, slows the plane by the shortfall and has no
other effect.

At start-up, or after a core reset, the first output row needs source rows 0
to 26 (540 beats) before it can be issued. Framing faults of the stream are
absorbed without losing alignment and are counted in ``SRC_ERRORS``, which
software can read to detect a faulty DMA.

5. Pose timing
==============

Each plane takes exactly one pose update, so the tracking processor must
send at least one update per plane, up to about 4,840 updates a second at
W = 8. The block never reuses an update, and with no new update at a plane
boundary it waits.

The update for plane k + 1 should complete during plane k, that is, its last
word should be taken before the lanes issue the last run of plane k. The
plane boundary then costs about four cycles, and plane k + 1 uses the newest
update committed before it starts. Updates sent faster than planes replace
each other, and ``POSE_REPLACED`` counts the replaced ones.

An update that completes after the boundary has been reached starts the
plane itself and then sets the block's share of the motion-to-photon delay.
From its last word to the first strip SRAM write of the plane the latency is
at most 32 cycles by the specification, and 31 cycles at W = 8, as the
testbench's latency run measured (R03, and again in R32). ``LATENCY`` holds
the figure of the last such plane. The first word of the plane leaves on a
strip bus once the first strip is complete, 25 x 320 / W cycles later (1,000
cycles at W = 8).

An update occupies the port for at least nine cycles, eight words and the
commit cycle in which ``pose_ready`` is low. The words need not be
consecutive.

6. Strip buses and serializer drain
===================================

Each strip bus carries 32 strips of 250 words per plane, 8,000 words, or one
word every four cycles on average at W = 8. The average is not enough,
because the strips are double-buffered. A quarter writes a strip into one of
its two SRAMs while the serializer drains the other, and it begins a strip
in an SRAM only after the readout has taken that SRAM's last word. Strip
k + 2 therefore starts only once strip k has drained, and a lane fills a
strip in 25 x 320 / W cycles (1,000 at W = 8).

The serializer drain record ("Plane period against serializer duty")
measured the plane time against the serializers' duty at W = 8, and the
drain check of R32 (``build/signoff/serializer-drain.log``) measured it
again. Each point is the testbench's workload run of ten planes on the RTL,
with every ``stripN_tready`` forced high in an even pattern, and the plane
time is the longest interval between the first words of consecutive planes.
The main points of R32 are below.

.. table:: Plane time against serializer duty, W = 8, R32

   ==========  ======  ====================  ============
   Pace        Duty    Drain of a strip      Plane cycles
                       (cycles)
   ==========  ======  ====================  ============
   1/1         1.000   250                   32,003
   1/2         0.500   500                   32,004
   25/96       0.260   960                   32,006
   127/500     0.254   984                   32,004
   253/1000    0.253   988                   32,064
   1/4         0.250   1,000                 32,256
   1/5         0.200   1,250                 40,000
   1/8         0.125   2,000                 64,000
   ==========  ======  ====================  ============

Full rate therefore needs each serializer to take a strip's 250 words within
about 985 cycles at W = 8, an average duty of at least 25.4% over the strip.
The drain check (``make serializer-drain``) holds the plane time at a drain
of 960 cycles to within 8 cycles of full rate, which keeps about 25 cycles
of margin. Beyond the threshold a plane takes about 32 drains. A slower
quarter slows every quarter, because the distributor and the plane start
wait for the slowest lane. In revision 02h ``STATUS.stalled`` shows whether
any serializer has fallen below the rate that the strip buffering covers
since the core reset (section 15.2).

The serializer may hold ``stripN_tready`` low at any time for any length,
and no word is lost. The serializers should sit close to the east edge,
because the strip buses leave them 3.5 ns of the cycle.

7. APB
======

The register file runs on ``pclk`` at 50 MHz and answers with
``apb_pready`` and ``apb_pslverr``. ``ID``, ``CTRL`` and ``SCRATCH``
complete with no wait state, and a core-side read takes four wait states for
the crossing to ``clk``. While the core is in reset, from the first
``pclk`` edge after the assertion, and for two ``pclk`` edges after its
release, core-side accesses complete at once with ``apb_pslverr`` and read
0, so software that sees this error right after a core reset should retry.
Revisions 01h and 02h can hang a core-side read, or return a mixed value
without error, when the core reset asserts during it, and revision 03h can
return the value after the reset without error (interface description,
section 7.5), so software on these revisions should not access core-side
registers while it may assert the core reset. Revision 04h and the W16
derivative need no such care. The block has no interrupt output, and software
polls ``STATUS`` and the counters.

8. Scan
=======

The block has 23 scan chains and 12,580 scan flops. Each lane holds 2,505
of them, its 2,467 registers and 38 spare flops, and the top 2,560 of its
own, 2,526 registers and 34 spare flops (section 14). The chains are
assigned as below, with the lengths of the stitch reports of R46
(``build/lane/scan_chains.rpt`` and ``build/top/scan_chains.rpt``).

.. table:: Scan chains

   =========================  ======  ==============================  ==========================
   ``scan_in``, ``scan_out``  Clock   Flops                           Length
   =========================  ======  ==============================  ==========================
   5 q to 5 q + 4             clk     lane q (``u_laneq``), q = 0     501 each
                                      to 3
   20, 21                     clk     top, core domain                1,235 each
   22                         pclk    top, APB domain                 90
   =========================  ======  ==============================  ==========================

No chain mixes the two clocks, and the first stage of each synchronizer is
left out. To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1 and
runs both clocks at 25 MHz (40 ns). ``scan_en`` forces every clock gate on
through its test enable, and ``scan_mode`` holds both synchronized resets
inactive. ``rst_n`` and ``presetn`` must still be held high while
shifting, because the second stage of each reset synchronizer is in a chain
(20 and 22) and its pin clears it directly. Each ``scan_out`` bit then
repeats its ``scan_in`` bit after exactly the chain's length. The tester's
budget at the scan pins is 8 ns of the 40 ns period in each direction. A
capture cycle runs with ``scan_en`` at 0 under the functional clocks and is
not a timed mode of its own. In mode ``func`` both ``scan_en`` and
``scan_mode`` must be 0.

The scan flush (``make scan-flush``, record "Scan flush of the placed and
routed chains") shifted a stream through every chain of the routed netlists
of R46 and measured each chain at its stitched length, 1,491 shift cycles
for the longest. All 23 chains passed (``build/signoff/scan-flush.log``).

9. Power grid and IR drop
=========================

9.1 Supply nets
---------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and their
``VSS!`` pins to ``VSS``, so the SRAM array has no separate supply.

9.2 Top grid and supply pins
----------------------------

The top's supply pins are its TopMetal2 straps, which run east to west
across the die. Their shapes in ``build/top/final.def`` of R32 are listed
below.

.. table:: TopMetal2 straps of the top

   ===  ======  ============================================  ===================
   Net  Straps  Centers (y, um)                               Extent (x, um)
   ===  ======  ============================================  ===================
   VDD  29      53.78 to 1,733.78, every 60                   0 to 3,225.60
   VSS  30      23.78 to 1,763.78, every 60                   0 to 3,225.60
   VDD  2       454.00 and 1,326.00, over the lane channels   51.26 to 3,224.64
   VSS  1       882.00, over the lane channel                 89.06 to 3,224.64
   VSS  1       1,334.00, over the lane channel               51.26 to 3,295.20
   ===  ======  ============================================  ===================

Every strap is 4.00 um wide, and the two nets alternate 30 um apart. The
abstract's ``VDD`` pin holds 89 shapes and its ``VSS`` pin 92, the straps
and a 2 x 4 um piece at each end of every full strap. TopMetal2 is the
kit's top metal and the abstract closes it over the whole outline, so the
chip joins the straps at the west and east edges of the die. It should join
both ends of every strap, because a full strap is 824 squares long, about
11.9 ohm end to end at the 0.0145 ohm per square that sign-off takes for
TopMetal2.

Below the straps the top has Metal1 rails of 0.44 um and TopMetal1 straps of
2.20 um, upright at the lanes' pitch of 75.60 um over the channels and the
east region. The west region's rails are fed from one TopMetal1 strap pair
at its west edge (x 2.26 and 6.10 um), so that no strap stands in the
broadcast's path. The strip SRAMs have TopMetal1 straps of their own every
20 um across their Metal4 supply pins. The top drops vias from its
TopMetal2 straps onto the lanes' TopMetal1 supply pins (section 11.1).

Inside a lane the grid has Metal1 rails of 0.44 um, TopMetal1 straps of
2.20 um every 75.60 um, and Metal5 straps of 2.00 um every 16 um across the
window SRAMs' Metal4 supply pins.

9.3 IR drop
-----------

The static IR drop limit of 3% per rail is shared between the levels, 2.0%
inside a lane and 1.0% at the top, because the drops add. Sign-off measures
each level's drop at the typical corner (1.20 V), at the power of the
workload of section 10, with ideal supplies on every pin shape of the
level's top supply layer. The top's run draws each lane's 50.39 mW at that
lane. The figures below come from the sign-off runs of R46
(``build/signoff/pwu_lane/report.json`` and
``build/signoff/pwu_top/report.json``).

.. table:: Static IR drop, R46

   =====  ===  ================  =====  ============================
   Level  Net  Drop              Limit  Fed over
   =====  ===  ================  =====  ============================
   lane   VDD  0.173% (2.08 mV)  2.0%   110 pin shapes on TopMetal1
   lane   VSS  0.108% (1.29 mV)  2.0%   111 pin shapes on TopMetal1
   top    VDD  0.458% (5.50 mV)  1.0%   89 pin shapes on TopMetal2
   top    VSS  0.426% (5.12 mV)  1.0%   92 pin shapes on TopMetal2
   =====  ===  ================  =====  ============================

The worst drops of the two levels add to 0.631% of the 3% limit
(``build/signoff/signoff-ir-split.log`` of R46). The top's worst ``VDD``
drop lies in the west region among the broadcast repeaters, at (108.51,
567.17) um, and its worst ``VSS`` drop at a lane clock pin delay cell, at
(112.68, 676.24) um. Release 1.3 gave 0.409% and 0.303% (R42). Release 1.2
gave 0.311% and 0.250% there, before each broadcast register got its
``sg13g2_buf_8`` repeater beside it. Because sign-off feeds every pin shape along
its length, the figures leave out the drop along the straps from their
ends, the chip's own grid, the package and the pads.

10. Power
=========

Sign-off computes power at the typical corner (typ_1p20V_25C) in mode
``func``, with the level's extracted parasitics, from the activity of the
testbench's workload run on the routed netlist. That run clocks ``clk`` at
6.45 ns and ``pclk`` at 20 ns for 321,789 ``clk`` cycles. Its activity comes
from a run without cell delays, so glitch power is left out. Inside the top
each ``pwu_lane`` counts with the 50.39 mW of the lane's own run, so the
top's total rests on the lane's figure and is an estimate. The top's
internal, switching, leakage, clock, sequential and combinational figures
cover the top's own cells only. Its macro figure holds the four lanes at
50.39 mW each (201.56 mW) and the eight strip SRAMs (1.35 mW, from
``build/signoff/pwu_top/power/instances.tsv``). The figures of each level
are below, from the same runs of R46 as section 9.3.

.. table:: Power on the workload, R46

   ===========================  ===============  ===============
   Figure                       pwu_lane         pwu_top
   ===========================  ===============  ===============
   total                        50.39 mW         227.45 mW
   internal                     39.38 mW         20.26 mW
   switching                    11.00 mW         5.63 mW
   leakage                      0.007 mW         0.004 mW
   clock                        7.07 mW          7.09 mW
   sequential                   18.16 mW         15.30 mW
   combinational                9.08 mW          2.18 mW
   macro                        16.08 mW         202.87 mW
   workload time                2,075,542 ns     2,075,542 ns
   workload energy              104,584 nJ       472,081 nJ
   ===========================  ===============  ===============

The spare cells draw 0.268 mW in each lane and 0.223 mW at the top on this
workload, 1.29 mW in all, nearly all of it in the clock pins of their
flops. Their leakage is 52.2 nW in a lane and 46.4 nW at the top (from the
same ``instances.tsv`` files).

11. Lane partition
==================

11.1 Abstract
-------------

The lane's abstract (``build/lane/pwu_lane.lef`` of R46) is a block of
2,762.88 x 419.58 um (2,833.92 um wide in release 1.3). It closes Metal1 to
TopMetal1 over its whole outline and leaves TopMetal2 to the top. Its
supply pins are on TopMetal1, 110 shapes for ``VDD`` and 111 for ``VSS``.
They are 37 ``VSS`` straps and 36 ``VDD`` straps across the full height,
2.20 um wide and 75.60 um apart (the first ``VSS`` strap centered at x
14.56 um and the first ``VDD`` strap at x 52.36 um), and the straps' end
pieces. It has 216 signal pins, 173 inputs and 43 outputs,
each 0.20 um wide and 0.72 um deep.

11.2 Pin assignment
-------------------

All four instances use one pin assignment. ``run_*`` pins are on the east
edge and every other pin on the west edge, on Metal3 and Metal5, spread
over the whole height of the edge. The table below gives them as placed in
R32, with y counted from the lane's own origin.

.. table:: Lane pins by edge and layer

   ====================  ===  ====  ====  =========================  ================
   Ports                 Dir  Pins  Edge  Layers                     y (um)
   ====================  ===  ====  ====  =========================  ================
   ``scan_in``           in   5     west  Metal3 (3), Metal5 (2)     10.50 to 406.98
   ``row_wr_parity``     in   1     west  Metal3                     13.86
   ``row_wr_count``      in   10    west  Metal3 (3), Metal5 (7)     17.22 to 47.46
   ``win_data``          in   64    west  Metal3 (40), Metal5 (24)   27.30 to 346.50
   ``coef_ready``        out  1     west  Metal5                     40.74
   ``coef_data``         in   64    west  Metal3 (33), Metal5 (31)   57.54 to 329.70
   ``scan_en``           in   1     west  Metal5                     67.62
   ``row_ret_count``     out  10    west  Metal3 (3), Metal5 (7)     84.42 to 128.10
   ``scan_out``          out  5     west  Metal3 (3), Metal5 (2)     138.18 to 279.30
   ``row_ret_parity``    out  1     west  Metal5                     141.54
   ``stat_clamp_count``  out  16    west  Metal3 (3), Metal5 (13)    148.26 to 353.22
   ``cfg_fill``          in   1     west  Metal3                     151.62
   ``coef_slot_base``    in   6     west  Metal3 (2), Metal5 (4)     154.98 to 185.22
   ``coef_beat``         in   2     west  Metal3                     158.34 to 161.70
   ``coef_parity``       in   1     west  Metal5                     165.06
   ``win_beat``          in   5     west  Metal3 (2), Metal5 (3)     188.58 to 198.66
   ``coef_valid``        in   1     west  Metal3                     195.30
   ``win_slot``          in   6     west  Metal3 (4), Metal5 (2)     202.02 to 222.18
   ``win_valid``         in   1     west  Metal5                     202.02
   ``clk``               in   1     west  Metal5                     210.00
   ``rst_n``             in   1     west  Metal3                     211.26
   ``lane_index``        in   2     west  Metal3 (1), Metal5 (1)     235.62
   ``run_credit``        in   1     east  Metal5                     23.94
   ``run_data``          out  8     east  Metal3 (4), Metal5 (4)     158.34 to 215.46
   ``run_valid``         out  1     east  Metal5                     188.58
   ``run_first``         out  1     east  Metal3                     208.74
   ====================  ===  ====  ====  =========================  ================

11.3 Placement
--------------

The four lanes are stacked from the south at R0, 442.26 um apart, as placed
in ``build/top/final.def`` of R32 below.

.. table:: Lane instances

   ===========  =================  ===========  =================
   Instance     Origin (um)        Orientation  ``clk`` pin (um)
   ===========  =================  ===========  =================
   ``u_lane0``  122.40, 15.54      R0           122.40, 225.54
   ``u_lane1``  122.40, 457.80     R0           122.40, 667.80
   ``u_lane2``  122.40, 900.06     R0           122.40, 1,110.06
   ``u_lane3``  122.40, 1,342.32   R0           122.40, 1,552.32
   ===========  =================  ===========  =================

Each quarter's two strip SRAMs stand upright in the east region beside their
lane, one at R90 (x 2,966.40 um) and one at R270 (x 3,172.32 um), with
their origins 1.26 um above their lane's.

12. Lane budgets and flat timing
================================

12.1 Budgets
------------

Each lane is signed off alone against written port budgets, which split the
cycle between the lane and the top. They are derived in the lane budget
derivation ("Warp lane port budgets", section 6) and written as the port
limits of the lane's sign-off configuration. They are listed below. A late
bound is the top's share of the path, counted from the lanes' mean clock
arrival, and the early bound the least arrival of an input or the least
share of an output.

.. table:: Lane port budgets

   ===================================================  =====  ==============
   Ports                                                Dir    Budget (ns)
   ===================================================  =====  ==============
   ``rst_n``                                            in     0 to 2.4
   ``lane_index``, ``coef_*``, ``cfg_*``, ``win_*``,    in     0 to 1.8
   ``row_wr_*``
   ``run_credit``                                       in     0 to 1.0
   ``coef_ready``, ``row_ret_*``, ``stat_*``            out    0 to 1.8
   ``run_valid``, ``run_first``, ``run_data``           out    0 to 1.3
   ``scan_in``, mode ``func``                           in     -0.2 to 3.0
   ``scan_out``, mode ``func``                          out    0 to 3.0
   ``scan_in``, mode ``shift``                          in     -0.2 to 10.0
   ``scan_out``, mode ``shift``                         out    0 to 10.0
   ===================================================  =====  ==============

The run outputs have 1.3 ns because the top's capture register needs up to
0.60 ns of setup at the slow corner. A scan input may arrive 0.2 ns early,
because the top's scan port delays count from the top's own mean clock
arrival, which can lie up to 0.15 ns before the lanes' mean.

12.2 Flat run
-------------

The flat run (``make flat-timing``, record "Flat timing across the top and
the four lanes") links the top's routed netlist with its four lane
instances and times the whole design with the top's constraints and 5%
on-chip variation. It holds each instance to the budgets of section 12.1,
counted from that instance's own mean clock arrival. Each mode and corner
runs in a session of its own. R32 ran it twice on the same netlists, once
on the flow's own extraction of each level, scaled for the corner (1.17 and
1.11 on wire resistance and capacitance at the slow corner, 0.83 and 0.89
at the fast corner, ``build/checks/flat/routed_report.txt``), and once on
sign-off's parasitics of each corner
(``build/checks/flat/signoff_report.txt``). Each lane's parasitics are read
once for each instance. The reports name the files that they read, listed
below.

.. table:: Files of the flat runs, R32

   ============  ==========================================================  ========
   SHA-256       File                                                        Sessions
   ============  ==========================================================  ========
   c0f1bab0bffa  ``build/lane/final.v``                                      12
   4c1d7966ae39  ``build/top/final.v``                                       12
   c575b7e2bcfc  ``build/lane/final_slow.spef``                              2
   7a36989e28f0  ``build/lane/final_typ.spef``                               2
   69dde6917a81  ``build/lane/final_fast.spef``                              2
   fd93a3e2f240  ``build/top/final_slow.spef``                               2
   2607a782e853  ``build/top/final_typ.spef``                                2
   d1b80ee59954  ``build/top/final_fast.spef``                               2
   d4e5e48554d0  ``build/signoff/pwu_lane/parasitics/slow_1p08V_125C.spef``  2
   1d4d9012788e  ``build/signoff/pwu_lane/parasitics/typ_1p20V_25C.spef``    2
   f6093b9c37a1  ``build/signoff/pwu_lane/parasitics/fast_1p32V_m40C.spef``  2
   5927b55985f5  ``build/signoff/pwu_top/parasitics/slow_1p08V_125C.spef``   2
   7e4554ad6dda  ``build/signoff/pwu_top/parasitics/typ_1p20V_25C.spef``     2
   5b7d783a8057  ``build/signoff/pwu_top/parasitics/fast_1p32V_m40C.spef``   2
   ============  ==========================================================  ========

Every session of both runs met timing, and every lane-crossing path has
positive slack. No session gave a reader warning, and the 512 drivers
without parasitics in each session are the window SRAMs' port A read
outputs, 128 in each lane, which have no load. On the flow's parasitics the
sessions reached the figures below.

.. table:: Flat timing on the flow's parasitics, R32

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.023      +0.153     +0.978               +0.461              2
   func   typ     +1.021      +0.120     +3.002               +0.279              1
   func   fast    +1.608      +0.064     +3.888               +0.173              0
   shift  slow    +0.691      +0.153     +27.731              +0.461              2
   shift  typ     +3.092      +0.120     +29.552              +0.279              1
   shift  fast    +4.402      +0.064     +30.438              +0.173              0
   =====  ======  ==========  =========  ===================  ==================  =============

The top misses its budgets six times on the flow's parasitics, three misses
repeated in both modes. The pending list names them under
``flat_timing_routed_lane_budgets``, which the run accepts. They are listed below.

.. table:: Budget misses on the flow's parasitics, R32

   ===========================  ======  ===========  ===========  ========
   Pin                          Corner  Bound (ns)   Figure (ns)  Miss
   ===========================  ======  ===========  ===========  ========
   ``u_lane0/run_credit``       slow    at most 1.0  1.006        6 ps
   ``u_lane1/run_credit``       slow    at most 1.0  1.015        15 ps
   ``u_lane0/scan_out[1]``      typ     at least 0   -0.026       26 ps
   ===========================  ======  ===========  ===========  ========

The cause was measured on the same layout in R30. The run-credit registers
in the east region are clocked 0.57 ns after the lanes' mean at the slow
corner, where the layout's reserve on lane inputs allows 0.24 ns, and a
trial that delayed the lanes' clock pins moved the misses to the run
outputs. The paths themselves meet timing with room to spare, the worst
crossing setup slack of the slow corner being 0.978 ns at
``u_lane1/run_credit``. The lane clock pins are balanced against the lanes'
mean since R39, which closes these misses (section 12.4). That mean is the
arrival at each lane's clock pin plus the insertion that the lane's build
reports (section 3.2).

On sign-off's parasitics the same netlists keep every budget, and the
sessions reached the figures below.

.. table:: Flat timing on sign-off's parasitics, R32

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.071      +0.207     +1.088               +0.547              0
   func   typ     +1.050      +0.120     +3.005               +0.327              0
   func   fast    +1.619      +0.060     +3.798               +0.200              0
   shift  slow    +0.576      +0.207     +27.740              +0.547              0
   shift  typ     +3.039      +0.120     +29.555              +0.327              0
   shift  fast    +4.373      +0.060     +30.348              +0.200              0
   =====  ======  ==========  =========  ===================  ==================  =============

This second run failed as a make step in R32, on the pending row that the
run on the flow's parasitics needed. Since commit 07f0a89 each run has its
own key, and in the repeated release run R33 both steps passed with the
figures above.

In both runs the worst crossing setup path of mode ``func`` ends at
``u_lane1/run_credit`` at the slow corner and at a scan pin of ``u_lane3``
at the typical and fast corners. The worst crossing hold path ends at
``u_lane1/run_data[3]`` in every session.

12.3 Figures of each instance
-----------------------------

The tables below give the late and early figure that each instance reached
on each port group in mode ``func`` on sign-off's parasitics in R32, as
late / early in ns. For an input it is the arrival at the lane pin, and for
an output the share that the top takes. The least margin to a late bound is
0.079 ns (``run_credit`` of ``u_lane1`` at the slow corner), and the least to
an early bound 0.024 ns (``scan_out`` of ``u_lane0`` at the typical corner).
On the flow's parasitics the same two margins are -0.015 and -0.026 ns, the
misses of section 12.2.

.. table:: Lane port figures, mode func, slow corner (ns)

   ====================  ===  ===========  =============  =============  =============  =============
   Port group            Dir  Budget (ns)  u_lane0        u_lane1        u_lane2        u_lane3
   ====================  ===  ===========  =============  =============  =============  =============
   ``rst_n``             in   0 to 2.4     1.430 / 1.026  1.494 / 1.054  1.185 / 0.760  1.898 / 1.412
   ``coef_valid``        in   0 to 1.8     1.063 / 0.679  1.060 / 0.675  1.074 / 0.688  1.067 / 0.681
   ``coef_parity``       in   0 to 1.8     1.297 / 0.870  1.293 / 0.867  1.197 / 0.782  1.190 / 0.775
   ``coef_slot_base``    in   0 to 1.8     1.577 / 0.668  1.219 / 0.606  1.285 / 0.651  1.542 / 0.645
   ``coef_data``         in   0 to 1.8     1.504 / 0.593  1.482 / 0.590  1.373 / 0.419  1.573 / 0.459
   ``coef_beat``         in   0 to 1.8     1.368 / 0.684  1.094 / 0.681  1.109 / 0.641  1.404 / 0.634
   ``cfg_fill``          in   0 to 1.8     1.173 / 0.767  1.020 / 0.649  1.220 / 0.820  1.213 / 0.813
   ``win_valid``         in   0 to 1.8     1.270 / 0.846  0.987 / 0.614  1.025 / 0.658  1.325 / 0.886
   ``win_slot``          in   0 to 1.8     1.344 / 0.668  1.341 / 0.665  1.261 / 0.673  1.254 / 0.666
   ``win_beat``          in   0 to 1.8     1.341 / 0.669  1.182 / 0.666  1.344 / 0.722  1.447 / 0.715
   ``win_data``          in   0 to 1.8     1.405 / 0.580  1.364 / 0.506  1.525 / 0.677  1.518 / 0.670
   ``row_wr_count``      in   0 to 1.8     1.281 / 0.639  1.278 / 0.635  1.245 / 0.653  1.238 / 0.646
   ``row_wr_parity``     in   0 to 1.8     1.218 / 0.801  1.215 / 0.798  1.230 / 0.814  1.224 / 0.807
   ``run_credit``        in   0 to 1       0.906 / 0.561  0.921 / 0.574  0.755 / 0.425  0.750 / 0.419
   ``scan_in``           in   -0.2 to 3    1.516 / 0.094  1.662 / 0.137  1.746 / 0.138  1.843 / 0.389
   ``coef_ready``        out  0 to 1.8     1.060 / 0.656  1.065 / 0.724  1.101 / 0.761  1.084 / 0.740
   ``row_ret_count``     out  0 to 1.8     1.231 / 0.662  1.128 / 0.686  1.175 / 0.685  1.126 / 0.702
   ``row_ret_parity``    out  0 to 1.8     1.148 / 0.731  1.069 / 0.724  1.094 / 0.751  1.127 / 0.778
   ``stat_clamp_count``  out  0 to 1.8     1.171 / 0.649  1.135 / 0.667  1.121 / 0.662  1.138 / 0.709
   ``run_valid``         out  0 to 1.3     0.763 / 0.413  0.627 / 0.226  0.961 / 0.546  1.008 / 0.558
   ``run_first``         out  0 to 1.3     0.828 / 0.437  0.680 / 0.271  0.728 / 0.333  0.784 / 0.390
   ``run_data``          out  0 to 1.3     0.859 / 0.273  0.859 / 0.212  0.960 / 0.327  1.127 / 0.377
   ``scan_out``          out  0 to 3       1.207 / 0.326  2.309 / 0.500  2.466 / 1.138  2.658 / 1.230
   ====================  ===  ===========  =============  =============  =============  =============

At the typical corner the instances reached the figures below in R32.

.. table:: Lane port figures, mode func, typical corner (ns)

   ====================  ===  ===========  =============  =============  =============  =============
   Port group            Dir  Budget (ns)  u_lane0        u_lane1        u_lane2        u_lane3
   ====================  ===  ===========  =============  =============  =============  =============
   ``rst_n``             in   0 to 2.4     0.845 / 0.586  0.901 / 0.616  0.741 / 0.458  1.149 / 0.833
   ``coef_valid``        in   0 to 1.8     0.614 / 0.367  0.617 / 0.371  0.626 / 0.380  0.621 / 0.375
   ``coef_parity``       in   0 to 1.8     0.777 / 0.500  0.780 / 0.503  0.706 / 0.437  0.701 / 0.431
   ``coef_slot_base``    in   0 to 1.8     0.920 / 0.371  0.722 / 0.338  0.751 / 0.353  0.906 / 0.347
   ``coef_data``         in   0 to 1.8     0.890 / 0.315  0.891 / 0.318  0.812 / 0.225  0.927 / 0.247
   ``coef_beat``         in   0 to 1.8     0.817 / 0.389  0.660 / 0.392  0.663 / 0.364  0.839 / 0.359
   ``cfg_fill``          in   0 to 1.8     0.681 / 0.425  0.590 / 0.353  0.727 / 0.469  0.722 / 0.464
   ``win_valid``         in   0 to 1.8     0.743 / 0.472  0.586 / 0.347  0.609 / 0.375  0.795 / 0.517
   ``win_slot``          in   0 to 1.8     0.772 / 0.361  0.775 / 0.364  0.740 / 0.375  0.735 / 0.369
   ``win_beat``          in   0 to 1.8     0.789 / 0.360  0.702 / 0.364  0.798 / 0.398  0.859 / 0.392
   ``win_data``          in   0 to 1.8     0.814 / 0.319  0.824 / 0.280  0.921 / 0.376  0.915 / 0.370
   ``row_wr_count``      in   0 to 1.8     0.754 / 0.337  0.757 / 0.341  0.723 / 0.351  0.718 / 0.345
   ``row_wr_parity``     in   0 to 1.8     0.709 / 0.446  0.712 / 0.449  0.719 / 0.457  0.714 / 0.451
   ``run_credit``        in   0 to 1       0.545 / 0.317  0.559 / 0.330  0.458 / 0.242  0.455 / 0.238
   ``scan_in``           in   -0.2 to 3    1.502 / 0.229  1.596 / 0.235  1.662 / 0.236  1.791 / 0.417
   ``coef_ready``        out  0 to 1.8     0.690 / 0.433  0.694 / 0.480  0.702 / 0.487  0.708 / 0.493
   ``row_ret_count``     out  0 to 1.8     0.794 / 0.440  0.719 / 0.447  0.753 / 0.452  0.730 / 0.466
   ``row_ret_parity``    out  0 to 1.8     0.745 / 0.481  0.688 / 0.470  0.706 / 0.491  0.728 / 0.509
   ``stat_clamp_count``  out  0 to 1.8     0.765 / 0.434  0.734 / 0.434  0.727 / 0.439  0.735 / 0.465
   ``run_valid``         out  0 to 1.3     0.501 / 0.276  0.418 / 0.159  0.607 / 0.341  0.644 / 0.348
   ``run_first``         out  0 to 1.3     0.544 / 0.288  0.445 / 0.186  0.473 / 0.218  0.505 / 0.254
   ``run_data``          out  0 to 1.3     0.561 / 0.197  0.560 / 0.152  0.615 / 0.219  0.714 / 0.246
   ``scan_out``          out  0 to 3       0.918 / 0.024  1.556 / 0.119  1.655 / 0.494  1.788 / 0.578
   ====================  ===  ===========  =============  =============  =============  =============

At the fast corner they reached the figures below in R32.

.. table:: Lane port figures, mode func, fast corner (ns)

   ====================  ===  ===========  =============  =============  =============  =============
   Port group            Dir  Budget (ns)  u_lane0        u_lane1        u_lane2        u_lane3
   ====================  ===  ===========  =============  =============  =============  =============
   ``rst_n``             in   0 to 2.4     0.535 / 0.352  0.585 / 0.383  0.497 / 0.300  0.728 / 0.524
   ``coef_valid``        in   0 to 1.8     0.383 / 0.214  0.389 / 0.220  0.389 / 0.221  0.385 / 0.217
   ``coef_parity``       in   0 to 1.8     0.497 / 0.311  0.504 / 0.317  0.439 / 0.259  0.435 / 0.254
   ``coef_slot_base``    in   0 to 1.8     0.570 / 0.218  0.450 / 0.204  0.472 / 0.203  0.568 / 0.199
   ``coef_data``         in   0 to 1.8     0.600 / 0.169  0.602 / 0.175  0.507 / 0.123  0.579 / 0.142
   ``coef_beat``         in   0 to 1.8     0.523 / 0.235  0.432 / 0.242  0.429 / 0.223  0.535 / 0.218
   ``cfg_fill``          in   0 to 1.8     0.418 / 0.245  0.363 / 0.202  0.461 / 0.283  0.456 / 0.278
   ``win_valid``         in   0 to 1.8     0.459 / 0.279  0.373 / 0.211  0.390 / 0.228  0.511 / 0.322
   ``win_slot``          in   0 to 1.8     0.466 / 0.197  0.472 / 0.204  0.475 / 0.217  0.470 / 0.213
   ``win_beat``          in   0 to 1.8     0.492 / 0.205  0.445 / 0.211  0.507 / 0.232  0.545 / 0.228
   ``win_data``          in   0 to 1.8     0.502 / 0.187  0.536 / 0.163  0.622 / 0.217  0.618 / 0.213
   ``row_wr_count``      in   0 to 1.8     0.471 / 0.190  0.478 / 0.196  0.447 / 0.199  0.442 / 0.194
   ``row_wr_parity``     in   0 to 1.8     0.436 / 0.258  0.443 / 0.265  0.447 / 0.269  0.442 / 0.265
   ``run_credit``        in   0 to 1       0.338 / 0.183  0.351 / 0.195  0.293 / 0.145  0.292 / 0.142
   ``scan_in``           in   -0.2 to 3    1.295 / 0.124  1.363 / 0.119  1.424 / 0.120  1.563 / 0.254
   ``coef_ready``        out  0 to 1.8     0.467 / 0.302  0.471 / 0.341  0.463 / 0.326  0.481 / 0.350
   ``row_ret_count``     out  0 to 1.8     0.533 / 0.310  0.482 / 0.309  0.504 / 0.317  0.496 / 0.328
   ``row_ret_parity``    out  0 to 1.8     0.506 / 0.335  0.460 / 0.325  0.475 / 0.341  0.490 / 0.356
   ``stat_clamp_count``  out  0 to 1.8     0.522 / 0.308  0.492 / 0.297  0.491 / 0.310  0.495 / 0.323
   ``run_valid``         out  0 to 1.3     0.349 / 0.206  0.290 / 0.117  0.406 / 0.230  0.426 / 0.232
   ``run_first``         out  0 to 1.3     0.374 / 0.212  0.305 / 0.132  0.316 / 0.147  0.335 / 0.166
   ``run_data``          out  0 to 1.3     0.384 / 0.146  0.383 / 0.112  0.410 / 0.146  0.473 / 0.162
   ``scan_out``          out  0 to 3       0.955 / 0.036  1.320 / 0.094  1.391 / 0.337  1.530 / 0.391
   ====================  ===  ===========  =============  =============  =============  =============

In mode ``shift`` every port group but the scan pins reached the figures of
mode ``func`` to within 1 ps in R32, and ``rst_n`` is held and not timed. The
scan pins, whose late figures carry the tester's 8 ns, reached the figures
below.

.. table:: Lane scan pin figures, mode shift (ns)

   ============  ======  ============  =============  =============  =============  =============
   Port group    Corner  Budget (ns)   u_lane0        u_lane1        u_lane2        u_lane3
   ============  ======  ============  =============  =============  =============  =============
   ``scan_in``   slow    -0.2 to 10    8.516 / 0.094  8.662 / 0.137  8.746 / 0.138  8.843 / 0.389
   ``scan_in``   typ     -0.2 to 10    8.502 / 0.229  8.596 / 0.235  8.662 / 0.236  8.791 / 0.417
   ``scan_in``   fast    -0.2 to 10    8.295 / 0.124  8.363 / 0.119  8.424 / 0.120  8.563 / 0.254
   ``scan_out``  slow    0 to 10       8.207 / 0.326  9.309 / 0.500  9.466 / 1.138  9.658 / 1.230
   ``scan_out``  typ     0 to 10       7.918 / 0.024  8.556 / 0.119  8.655 / 0.494  8.788 / 0.578
   ``scan_out``  fast    0 to 10       7.955 / 0.036  8.320 / 0.094  8.391 / 0.337  8.530 / 0.391
   ============  ======  ============  =============  =============  =============  =============

12.4 Lane clock pins balanced, R39
----------------------------------

In R39 the top's clock tree stage delays each lane's clock pin as section 3.2
describes, and both flat runs of the routed layout miss no budget in any
session. The lane's insertion was then a setting, which the lane's own
report has since replaced (section 3.2). On the flow's parasitics the
sessions reached the figures below.

.. table:: Flat timing on the flow's parasitics, R39

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.023      +0.227     +0.885               +0.785              0
   func   typ     +1.073      +0.124     +2.745               +0.440              0
   func   fast    +1.633      +0.064     +3.685               +0.241              0
   shift  slow    +0.605      +0.227     +27.436              +0.785              0
   shift  typ     +2.998      +0.124     +29.295              +0.440              0
   shift  fast    +4.331      +0.064     +30.235              +0.241              0
   =====  ======  ==========  =========  ===================  ==================  =============

On sign-off's parasitics, with the lane's extraction of R36 (its layout is
unchanged), the sessions reached the figures below.

.. table:: Flat timing on sign-off's parasitics, R39

   =====  ======  ==========  =========  ===================  ==================  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses
   =====  ======  ==========  =========  ===================  ==================  =============
   func   slow    +0.071      +0.202     +0.947               +0.761              0
   func   typ     +1.053      +0.113     +2.760               +0.406              0
   func   fast    +1.604      +0.050     +3.572               +0.211              0
   shift  slow    +0.584      +0.202     +27.497              +0.761              0
   shift  typ     +2.984      +0.113     +29.310              +0.406              0
   shift  fast    +4.303      +0.050     +30.122              +0.211              0
   =====  ======  ==========  =========  ===================  ==================  =============

The former misses now keep their bounds with room: the run credit of
``u_lane0`` and ``u_lane1`` arrives at 0.679 and 0.666 ns against 1.0 ns at
the slow corner, and ``u_lane0``'s ``scan_out`` leaves 0.222 ns against an
early bound of 0 at the typical corner, on the flow's parasitics. The least
margins are now at the east edge on sign-off's parasitics: ``run_data`` of
``u_lane1`` takes 1.236 of its 1.3 ns at the slow corner, and the run credit
reaches ``u_lane1`` 0.036 ns after its mean at the fast corner. The figures
of each instance in section 12.3 are those of R32.

13. Hand-off views
==================

13.1 View sets
--------------

``make views`` writes one set of views for each level, the lane's into
``build/views/pwu_lane/`` and the top's into ``build/views/pwu_top/``. The
abstract, the timing views and the constraints are written from the routed
database, each in a session of its own, and the layout, netlist and
parasitics are copies of the flow's files. Each set holds the files below
and a ``manifest.txt`` with every file's size and SHA-256.

.. table:: Files of a view set (LEVEL is ``pwu_lane`` or ``pwu_top``)

   ===========  ========================================  ==================================================
   View         File                                      Content
   ===========  ========================================  ==================================================
   layout       ``LEVEL.gds``                             the top's with the lane merged in four times and
                                                          the kit's SRAM layouts
   abstract     ``LEVEL.lef``                             pins, supply pins and the closed layers
   timing       ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,    one corner each, from the functional constraints,
                ``LEVEL_fast.lib``                        propagated clocks and that corner's SPEF
   netlist      ``LEVEL.v``                               routed, scan stitched
   parasitics   ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,  the flow's extraction, scaled for each corner
                ``LEVEL_fast.spef``
   constraints  ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   each mode's constraints with plain port delays,
                                                          read through by a standard SDC command check
   ===========  ========================================  ==================================================

The timing views pair the cells' slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C models with the SRAMs' models of the same name, except at
the fast corner, where the kit has only the SRAMs' fast_1p32V_m55C model.
The top's abstract closes Metal1 to TopMetal2 over the whole outline, so no
track across the block is offered to the chip.

In R32 both sets match the routed levels (``pwu_lane.v`` c0f1bab0bffa and
``pwu_top.v`` 4c1d7966ae39), and the views' read-back
(``build/signoff/views-check.log``) passed for the top's abstract and for
both sets' timing views, constraints, parasitics and layouts.

13.2 Estimates in the views
---------------------------

The figures below rest on a model and are estimates.

* Every arc of the top's timing views that passes a lane pin rests on the
  lane's timing views. Chains 0 to 19 run through the lanes, so the checks
  at ``scan_in[19:0]`` and the clock-to-output at ``scan_out[19:0]`` are
  among them. The flat run of section 12 times the top and the lanes
  together.
* The top's timing views leave out the bounds between ``clk`` and
  ``pclk``, so a port path between the two clocks would be timed as a
  single-cycle path, which is too tight rather than too loose.
* The lane's timing views cannot carry the constants that the top ties to
  ``lane_index``, so no path inside a lane is disabled by them in the top's
  timing.
* The top's power counts each lane with the lane's own figure (section 10).
* Each corner's SPEF scales one extraction of the level by the corner's
  factors (section 12.2), so it follows the kit's spread of sheet
  resistance and capacitance only as those factors do.

14. Spare cells
===============

Both levels hold spare groups for a change in the metal layers alone. Their
mix, reach and count are derived in the specification (section 8.3). Every
spare is named ``spare_REGION_N_CELL``, where REGION is ``west``, ``east``
or ``apb`` at the top and ``lane`` in the lane. ``make spares``
writes ``build/lane/reports/spares.rpt`` and ``build/top/reports/spares.rpt``
from the routed DEF files. Each report lists every spare with its master,
place, region and the net on each pin, each group's centre and domain, and
for each region and domain the register farthest from its nearest group.
The about 20 registers in the channels between the lanes are listed apart
and held to no group (specification, section 8.3). The step fails if any
register of a held region lies beyond the reach, or if a spare flop is
off its domain's clock, reset or chain, or a spare's input is off its
group's tie nets, or a spare's output drives a net. ``make spares-broken``
runs it with a reach of 20 um, and it must fail at both levels.

A change rewires the D and Q pins of spare flops and the pins of spare
logic. The flops' clock, reset, scan data and scan enable stay as built.
The lane's spares are the same in all four instances.

Each check of the project and of sign-off sees the spares as below. None
of them is waived or given a setting for the spares.

.. table:: Checks with the spares in

   ================================  ==========================================================
   Check                             What it sees
   ================================  ==========================================================
   floorplan check                   Spare flops are scan flops on a chain of their domain, so
   (``make check-floorplan``)        they count in the chain lengths and no flop is on no
                                     chain. Spare cells count in the utilization after the
                                     placement repairs.
   scan flush (``make scan-flush``)  Spare flops shift like every register, and each chain is
                                     measured at its stitched length with them in.
   equivalence of the routed         The lane is compared with its spares in, which stay free
   netlists (``make equiv-final``)   registers. At the top, with two clocks, the equivalence
                                     checker stops at any register without a partner in the
                                     synthesized netlist, so ``scripts/strip_spares.py`` cuts
                                     the spares out of the compared copy. It first follows
                                     every spare output through buffers and inverters and
                                     stops if one reaches any pin but a scan data pin, which
                                     is not read while ``scan_en`` is 0, and it closes each
                                     chain around the cut flops.
   sign-off ``equiv``, ``rtl``,      Pass with the spares in, and nothing is listed for them.
   ``structure``
   sign-off ``crossings``            Spare flops take the clock and reset of their domain, and
                                     the ``pclk`` groups stand in the APB corner, so no new
                                     crossing arises.
   sign-off ``electrical``           The tie nets of a group hold 11 (high) and 13 (low) pins.
                                     The fanout check does not count constant nets, and it
                                     passed at both levels with the spares in.
   flat run (``make flat-timing``)   The outputs of the spare logic cells drive no net and
                                     have no parasitics. The run lists them by name as
                                     drivers without loads, as it lists the window SRAMs'
                                     unread port A outputs, and any other driver without
                                     parasitics still fails it.
   gate-level simulation and reset   Spare flops are reset like every register and hold 0,
   X-check (``make gatesim-final``,  and the logic outputs are open, so the runs see them only
   ``make xcheck``)                  in the scan chains.
   ================================  ==========================================================

15. Revision 02h
================

15.1 Change and views
---------------------

Revision 02h is a change of the top in the metal layers alone, made with
the top's spare cells. The lanes and their layout are those of release 1.4.
At the ports and registers the two revisions differ only in ``ID.revision``
and ``STATUS[4]`` (interface description, section 7.5). The hand-off views
of both revisions are built, as below.

.. table:: View sets by revision

   ======================  ========  =======  ==================================================
   Folder                  Revision  Release  Content
   ======================  ========  =======  ==================================================
   ``build/views/``        01h       1.4      both levels' sets of section 13.1 (``make views``)
   ``build/views_02h/``    02h       1.5      the changed top's set, written from its routed
                                              database as in section 13.1, and a copy of the
                                              lane's set of ``build/views/``
                                              (``make views-02h``)
   ======================  ========  =======  ==================================================

The change uses 21 of the top's spare cells. It taps 18 nets of the base,
moves 3 pins of base cells to new nets and adds 20 nets. No cell is added,
moved or resized. It reroutes 51 nets, all below TopMetal1, so 9 masks
change, those of Metal1 to Metal5 and their vias. The flop that holds
``stalled`` is a spare scan flop of the ``clk`` domain. It keeps its clock,
its reset and its place on its chain, and only its D and Q pins are
rewired, so the scan chains are those of section 8.

Synthesis of the patched RTL rebuilds the read data cones with nets that
the base lacks, so its gates cannot be mapped one for one onto the base
(design review, finding DR-27). The change is therefore a gate-level list
written against the base netlist and applied to the routed base by query.
It is proved equal to the patched RTL by sign-off's equivalence checks and
by the project's own (``make equiv-02h``), which also shows the base
netlist failing against revision 02h. The figures of sections 2 to 14 are
those of revision 01h.

15.2 Stall flag
---------------

``STATUS.stalled`` (interface description, section 7.4) tells software
whether the serializers have kept up with the strip buffering. At full
serializer rate a strip leaves in 250 cycles while its lane takes 1,000
cycles to fill the other (W = 8), so no quarter holds back a run credit and
the bit stays 0. A quarter holds back a credit only when a serializer's
waits have used up the buffering of both strip SRAMs and reached the lane's
credit loop. The lane waits only once its own credits have run out as well,
so a 1 shows that the buffering was used up, not that the lane lost cycles
or that a plane was late.

A flag on both strip SRAMs being full at once would be a later and weaker
sign. Both are full only when the waits exceed about 25 cycles a strip,
while waits of 10 to 25 cycles a strip already take a plane to 32,320 to
32,800 cycles, against a throughput goal of at most 1% over 32,000 (design
review, finding DR-25).

Software can read ``STATUS`` after a plane, or after a run of planes, and
test bit 4. A 1 means that at some time since the core reset the drain of
some serializer fell below the rate that the strip buffering covers
(section 6). The bit names neither the bus nor the time. Only the core
reset clears it. An APB reset leaves it set, and a write to ``STATUS`` has
no effect. A block of revision 01h reads the bit as 0, so software should
check ``ID.revision`` before it relies on the bit.

15.3 Stall flag against serializer duty
---------------------------------------

The serializer drain run with revision 02h's testbench (``make eco-drain``)
reads ``STATUS.stalled`` at the end of the workload run at each pace. The
run checks the bit only at full rate, where it must be 0, and records it at
the other paces. Its values are below, at W = 8, from the release run R49,
in which the plane cycles at every pace equalled those of revision 01h's
RTL (R32).

.. table:: Stall flag against serializer duty, W = 8, R49

   ==========  ======  ================  ============  ===========
   Pace        Duty    Drain of a strip  Plane cycles  ``stalled``
                       (cycles)
   ==========  ======  ================  ============  ===========
   1/1         1.000   250               32,003        0
   1/2         0.500   500               32,004        0
   1/3         0.333   750               32,004        0
   25/96       0.260   960               32,006        0
   127/500     0.254   984               32,004        1
   253/1000    0.253   988               32,064        1
   1/4         0.250   1,000             32,256        1
   6/25        0.240   1,042             33,334        1
   1/5         0.200   1,250             40,000        1
   1/8         0.125   2,000             64,000        1
   ==========  ======  ================  ============  ===========

The bit is set once a strip takes between 960 and 984 cycles to drain. At
127/500 it reads 1 while the plane period is still that of full rate, so
it shows the buffering used up before any plane is late. At the rate that
section 6 asks of the serializers (25/96, 960 cycles a strip) it stays 0.

15.4 Revision 03h
-----------------

Revision 03h is a change of revision 02h's top in the metal layers alone
(specification, section 13). It takes the second stage of the core-in-reset
flag, the read value ``read_hold`` and the configuration word ``cfg_data``
off their resets, by moving 36 reset pins from the reset trees to spare
ties, and sets ``ID.revision`` to 03h by restoring one pin of revision 02h's
change. No cell is added, removed, moved or resized, 26 nets are rerouted
below TopMetal1, and 7 masks change against revision 02h, Metal1 to Metal4
and Via1 to Via3. The chains and the clock tree are those of revision 02h.

The APB side then sees a core reset at the first ``pclk`` edge after its
assertion, every register of it at the same edge, and no reset changes the
flag, the configuration word or the read value while the other domain takes
them. The core side still takes a read request that is raised across a
core reset as a new one and loads the read value again, which a read can
then return without ``apb_pslverr`` (interface description, section 7.5),
so software on revision 03h should not access core-side registers while it
may assert the core reset. ``make equiv-03h`` proves the changed netlist
equal to the patched RTL and shows revision 02h's netlist failing against
it. Its views are in ``build/views_03h/`` (``make views-03h``).

15.5 Revision 04h
-----------------

Revision 04h is a change of revision 03h's top in the metal layers alone
(specification, section 14). The request synchronizer of the core-side read
loses its reset, by moving its two reset pins to a spare tie. A spare
``clk`` flop of the nearest west group, with two NAND2 and two inverters of
its group, holds ``read_armed``, through which the request reaches
``read_ack`` and the read value's load only once it has been seen low after
a core reset. An inverter and a NAND2 of the APB group and two restored
pins set ``ID.revision`` to 04h. No cell is added, removed, moved or
resized, 19 nets are rerouted below TopMetal1, and 9 masks change against
revision 03h, Metal1 to Metal5 and Via1 to Via4. The chains and the clock
tree are those of revision 03h.

A core-side read caught by a core reset then fails within three ``pclk``
cycles, or completes with the value read before the assertion, at every
``pclk`` frequency up to 50 MHz, with ``pclk`` stopped and for every reset
length, and it never hangs. The chip needs nothing new. The two
synchronizer stages without reset take ``read_request`` at every ``clk``
edge, and the APB reset holds it at 0, so they are known two ``clk`` edges
after ``clk`` starts, before the core reset can release. Software may access
core-side registers at any time. ``make equiv-04h`` proves the changed
netlist equal to the patched RTL and shows revision 03h's netlist failing
against it, and ``make reset-crossing`` runs the register file with a delay
of its own on each register's input across the reset assertions, where
revisions 02h and 03h fail (``make reset-crossing-broken`` and ``make
reset-crossing-broken-03h``). Its views are in ``build/views_04h/``
(``make views-04h``).

16. W16 derivative
==================

16.1 Levels and views
---------------------

The W16 derivative is the block of revision 04h built at W = 16
(specification, section 12). A plane takes 16,000 cycles of runs, and
``ID`` reads 0x5057_0410. The module and instance names are those of the
base (``pwu_top``, ``pwu_lane``, ``u_lane0`` to ``u_lane3``), so the chip
instantiates the derivative as it does the base, and its view files carry
the base's names. ``pwu_lane_w16`` and ``pwu_top_w16`` are the names of its
sign-off levels only (``signoff/pwu_lane_w16.toml`` and
``signoff/pwu_top_w16.toml``). Its ports and registers differ from revision
04h as the interface description gives in section 13, and its outline is
that of the specification, section 12.6. The figures of sections 2 to 15
are those of W = 8.

``make w16-tree`` builds a patched copy of the project in
``build/w16/tree`` whose build folder is ``build/w16``, so every rule of the
base writes the derivative's files under ``build/w16`` in the base's folder
layout. The view sets of all four designs are listed below.

.. table:: View sets by design

   ====================  ===========  =======  ==================================================
   Folder                Design       Release  Content
   ====================  ===========  =======  ==================================================
   ``build/views/``      01h, W = 8   1.4      both levels' sets of section 13.1 (``make views``)
   ``build/views_02h/``  02h, W = 8   1.5      the changed top's set and a copy of the lane's
                                               (section 15.1, ``make views-02h``)
   ``build/views_03h/``  03h, W = 8   1.6      the same for revision 03h (section 15.4, ``make
                                               views-03h``)
   ``build/views_04h/``  04h, W = 8   1.7      the same for revision 04h (section 15.5, ``make
                                               views-04h``)
   ``build/w16/views/``  04h, W = 16  1.7      both levels' sets of section 13.1, written from
                                               the derivative's routed levels, in ``pwu_lane/``
                                               and ``pwu_top/`` (``make w16-views``)
   ====================  ===========  =======  ==================================================

The derivative's GDS are ``build/w16/lane/final.gds`` and
``build/w16/top/final.gds``, the top's with the four W16 lanes and the kit's
SRAM layouts merged in, and sign-off reads them as ``pwu_lane_w16`` and
``pwu_top_w16``. The top's sign-off takes its ``pwu_lane`` macro from the
W16 lane's views and from the lane's own sign-off run in
``build/w16/signoff/pwu_lane``. A view set of the derivative must not be
mixed with one of the base, because both use the same file names.

16.2 Source and pose
--------------------

At W = 16 a lane uses a source row in the 20 cycles that its 20 beats take,
so the DMA must supply one beat every cycle (9.92 Gbit/s at 155 MHz), the
intake's full rate. The window's lead over the lanes is built only before
the first plane and in the plane gaps. A pause of the source is covered
only by that lead, and beyond it lengthens the plane by its own length
(interface description, section 13).

The tracking processor must send at least one pose update a plane, up to
about 9,690 a second at the 16,003 cycles a plane of the workload run
(R51). The latency run measured 29 cycles from the last pose word to the
first strip SRAM write (R51), and the plane's first word leaves a strip bus
about 500 cycles after that.

16.3 Serializer drain
---------------------

A lane fills a strip in 25 x 320 / 16 = 500 cycles, so full rate needs each
serializer to take a strip's 250 words within 500 - 40 = 460 cycles, a
pace of 25/46, where W = 8 needs 25/96 (section 6). The drain check of the
derivative (``make w16-drain``) runs the testbench's workload on the
derivative's RTL at each pace below, with every ``stripN_tready`` paced
evenly as in section 6, and reads ``STATUS.stalled`` after each run. It
holds the plane time at the needed pace to within 8 cycles of full rate.
All nine runs passed the testbench, with the figures below (R51).

.. table:: Plane time and stall flag against serializer pace, W = 16, R51

   ===============  ======  ============  ===========
   Pace             Duty    Plane cycles  ``stalled``
   ===============  ======  ============  ===========
   1/1              1.0000  16,003        0
   3/5              0.6000  16,004        0
   25/46 (needed)   0.5435  16,004        0
   27/50            0.5400  16,004        0
   53/100           0.5300  16,004        1
   13/25            0.5200  16,093        1
   1/2              0.5000  16,384        1
   1/3              0.3333  24,000        1
   1/4              0.2500  32,000        1
   ===============  ======  ============  ===========

Plane time starts to be lost between 53/100 and 13/25. ``STATUS.stalled``
first reads 1 at 53/100, where the plane time is still that of full rate,
so at W = 16 too the bit shows the strip buffering used up before any plane
is late (section 15.2). At the needed pace it stays 0. The W = 8 figures
of sections 6 and 15.3 are unchanged.

17. Not measured
================

The items below were not measured.

* The IR drop with the supply fed only at the straps' ends, through the
  chip's grid, package and pads, and any dynamic drop. Sign-off writes the
  current of each grid segment but judges no current density.
* Glitch power, which the zero-delay workload run leaves out.
* The capture cycle of scan and the lockstep of the lanes' chains with the
  top's, which no run simulates.
* A single slow serializer, and serializers that stall in bursts. The drain
  runs paced all four buses alike and evenly, on the RTL.
