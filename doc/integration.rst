.. ----------------------------------------------------------------------------
.. integration.rst    Outcrop-PWU integration notes for the chip
.. ----------------------------------------------------------------------------

=====================================
Outcrop-PWU integration notes
=====================================

1. Design
=========

Outcrop-PWU sits between the frame-store DMA and the DMD formatter. The
source stream and the pose port enter on the west edge, the four strip buses
leave on the east edge toward the column-quarter serializers, and APB and
scan use the south edge. The block is one hard macro, ``pwu_top``, which
contains four placed copies of the hardened lane ``pwu_lane`` and 24 SRAMs.
It is built at run width W = 8, so a plane takes 256,000 / W = 32,000 cycles
of runs. The ports, registers and transfer rules are given in the interface
description, and these notes cover what the chip around the block must
provide.

Figures taken from a recorded run name their record in ``runs/``. The
layout figures come from the routed levels that passed sign-off (R14 and
R23), and every other figure is derived from the specification.

2. Clocks and resets
====================

The block takes the clocks below.

.. table:: Clocks

   =====  =========  ======  =====  ==================================================
   Clock  func       shift   Edge   Source and entry
   =====  =========  ======  =====  ==================================================
   clk    155 MHz    25 MHz  west   core clock, enters between ``u_lane1`` and
                                    ``u_lane2``
   pclk   50 MHz     25 MHz  south  APB clock, asynchronous to ``clk``, used only in
                                    the south-west corner
   =====  =========  ======  =====  ==================================================

``pclk`` needs no phase or frequency relation to ``clk``, and every crossing
between them is made inside the block. ``pclk`` may also stop. Planes then
go on with the configuration last staged, but APB accesses and ``CTRL``
changes wait until it runs again.

``rst_n`` and ``presetn`` are asynchronous and active low, and each enters
its own two-stage synchronizer inside the block. The chip may drive them
from any source without synchronizing them first. The wire from each pin to
its synchronizer is bounded to 6.45 ns. The release takes effect at the
second rising edge of the domain's clock, so the clock must run for a reset
to end. The two resets need no order, and either may be applied alone at any
time.

After both resets the block is idle with ``CTRL.enable`` at 0. A plane
starts once software has written ``CTRL`` with enable 1 and the fill value,
and a pose update has been committed. ``STATUS.staged`` shows that the
configuration has reached the core.

3. Source stream
================

The frame-store DMA sends each source plane as 800 rows of 20 beats of 64
bits, with ``src_tuser`` on the first beat and ``src_tlast`` on the last beat
of every row. The lanes use one source row per output row, that is 20 beats
in 320 / W cycles. At W = 8 the DMA must therefore supply one beat every two
cycles on average (4.96 Gbit/s at 155 MHz), and it may send faster because
the intake takes up to one beat a cycle.

The window lets the source run ahead of the lanes. By the row rules of the
specification (section 3.6) the distributor may write a source row up to 38
rows beyond the lanes' retired output rows, while a lane needs rows only up
to 26 beyond the row that it issues. A source that has run ahead can
therefore pause for about 12 output rows (480 cycles at W = 8) without
slowing a plane. The same margin lets the first 27 rows of the next plane be
written while the lanes finish the current one, so a plane boundary does not
wait for the window as long as the source is ahead. A longer pause, or a
source slower than the lanes, slows the plane by the shortfall and has no
other effect.

At start-up, or after a core reset, the first output row needs source rows 0
to 26 (540 beats) before it can be issued. Framing faults of the stream are
absorbed without losing alignment and are counted in ``SRC_ERRORS``, which
software can read to detect a faulty DMA.

4. Pose timing
==============

Each plane takes exactly one pose update, so the tracking processor must
send at least one update per plane, up to about 4,840 updates a second at
W = 8. The block never reuses an update, and with no new update at a plane
boundary it waits.

The update for plane k + 1 should complete during plane k, that is its last
word should be taken before the lanes issue the last run of plane k. The
plane boundary then costs about four cycles, and plane k + 1 uses the newest
update committed before it starts. Updates sent faster than planes replace
each other, and ``POSE_REPLACED`` counts the replaced ones.

An update that completes after the boundary has been reached starts the
plane itself and then sets the block's share of the motion-to-photon delay.
From its last word to the first strip SRAM write of the plane the latency is
at most 32 cycles by the specification, and 31 cycles at W = 8, as the
testbench's latency run measured (R03). ``LATENCY`` holds the figure of the last such plane. The
first word of the plane leaves on a strip bus once the first strip is
complete, 25 x 320 / W cycles later (1,000 cycles at W = 8).

An update occupies the port for at least nine cycles, eight words and the
commit cycle in which ``pose_ready`` is low. The words need not be
consecutive.

5. Strip buses and serializer drain
===================================

Each strip bus carries 32 strips of 250 words per plane, 8,000 words, or one
word every four cycles on average at W = 8. The average is not enough,
because the strips are double-buffered. A quarter writes a strip into one of
its two SRAMs while the serializer drains the other, and it may begin a strip
in an SRAM only after the readout has taken that SRAM's last word.

The drain requirement follows from the quantities below.

.. table:: Drain quantities

   ======  ======================================================  ========================
   Symbol  Meaning                                                 At W = 8
   ======  ======================================================  ========================
   P       cycles for a lane to produce a strip, 25 x 320 / W      1,000
   D       cycles for the serializer to take a strip's 250 words   250 at one word a cycle
   O       cycles from the end of a drain to the first write into  about 40
           that SRAM: run issue, the lane pipeline, the credit
           return and the readout start
   ======  ======================================================  ========================

Strip k + 2 goes into the SRAM of strip k, so it can start only once strip k
has drained. The serializer drain run (the serializer drain record of the
runs) measured the plane time against the serializer's pace at W = 8.

.. table:: Plane time against serializer pace, W = 8

   ============================  ==================  ===============
   Serializer pace               Cycles a strip (D)  Plane (cycles)
   ============================  ==================  ===============
   every cycle                   250                 32,002
   one word in two               500                 32,002
   slowest at full rate          984                 32,002 to 32,004
   just slower                   988                 32,064
   one word in four              1,000               32,256
   one word in five              1,250               40,000
   one word in eight             2,000               64,000
   ============================  ==================  ===============

Full rate therefore needs each serializer to take a strip's 250 words within
about 985 cycles at W = 8 (P less about 15 cycles of turnaround), an average
duty of at least 26% over the strip. Beyond that the strip period is about
the drain time D, and a plane takes about 32 D cycles. A slower quarter
slows every quarter, because the distributor and the plane start wait for
the slowest lane.

The serializer may hold ``stripN_tready`` low at any time for any length, and
no word is lost. The testbench's workload run measures the plane time at
full rate, and its backpressure run measures it with randomly ready
serializers.

6. APB
======

The register file runs on ``pclk`` at 50 MHz and answers with
``apb_pready`` and ``apb_pslverr``. ``ID``, ``CTRL`` and ``SCRATCH``
complete with no wait state, and a core-side read takes four wait states for
the crossing to ``clk``. While the core is in reset, and for two ``pclk``
edges after its release, core-side accesses complete at once with
``apb_pslverr`` and read 0, so software that sees this error right after a
core reset should retry. The block has no interrupt output, and software
polls ``STATUS`` and the counters.

7. Scan
=======

The block has 23 scan chains, shifted at 25 MHz on both ``clk`` and
``pclk``. They are assigned as below.

.. table:: Scan chains

   ===================  ======  ==========================================
   scan_in, scan_out    Clock   Flops
   ===================  ======  ==========================================
   5 q to 5 q + 4       clk     lane q (``u_laneq``), q = 0 to 3
   20, 21               clk     top, core domain
   22                   pclk    top, APB domain
   ===================  ======  ==========================================

The block is timed in two modes. In ``shift``, ``scan_en`` and ``scan_mode``
are both 1, every clock gate is held open through its test enable, and both
synchronized resets are held inactive. The tester's budget at the scan pins
is 8 ns of the 40 ns period in each direction. In ``func`` both pins must be
0. The first stage of every synchronizer is left out of the chains, and no
chain mixes the two clocks. The chains are stitched after placement. On
the placed levels of the floorplan derivation in ``runs/`` each lane chain
holds 493 or 494 flops, the two top ``clk`` chains 1,198 each and the
``pclk`` chain 88.

8. Hand-off views
=================

The lane's views for the top come from the routed lane and are built by
``make views-lane``, and the routed top by ``make route-top gds-top``. The
views are listed below.

.. table:: Hand-off views

   ====================  ================================================  ======================
   View                  File                                              Status
   ====================  ================================================  ======================
   lane LEF abstract     ``build/lane/pwu_lane.lef``                       from the routed lane
   lane Liberty          ``build/lane/pwu_lane_slow.lib``,                 from the routed lane,
                         ``build/lane/pwu_lane_typ.lib``,                  one session a corner
                         ``build/lane/pwu_lane_fast.lib``
   lane netlist          ``build/lane/final.v``                            routed, scan stitched
   lane SPEF             ``build/lane/final_slow.spef``,                   extracted
                         ``build/lane/final_typ.spef``,
                         ``build/lane/final_fast.spef``
   lane SDC              ``build/lane/pwu_lane.sdc``, the functional       written by the flow
                         constraints with propagated clocks
   lane GDS              ``build/lane/pwu_lane.gds``                       streamed and checked
   synthesized netlists  ``build/synth/pwu_lane/synth.v``,                 built by
                         ``build/synth/pwu_top/synth.v``                   ``make synth``
   top netlist           ``build/top/final.v``                             routed, scan stitched
   top SPEF              ``build/top/final_slow.spef`` and the others      extracted
   top GDS               ``build/top/final.gds``                           the lane merged four
                                                                           times
   top SDC               ``constraints/pwu_top.func.sdc``,                 in the repository
                         ``constraints/pwu_top.shift.sdc``
   ====================  ================================================  ======================

The platform's extraction rules hold one model, so the three SPEF files of a
level hold the same wires and the corners differ by their cells alone. The
Liberty corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
for the standard cells. The kit has no -40 C model of the SRAMs, so the fast
views use their fast_1p32V_m55C model.

9. Floorplan and pins
=====================

The specification's starting outline was 3850 x 1800 um, to be re-derived
from the trial synthesis within 7.0 mm2 and an aspect ratio of about 2. The
floorplan derivation in ``runs/`` gives the outline below at W = 8, from
placed but unrouted levels.

.. table:: Outline at W = 8, placed

   ===================  ===========================  ===================================
   Item                 Size                         Note
   ===================  ===========================  ===================================
   lane                 2,888.16 x 419.58 um         62.0% with scan before placement
   west region          113.28 um wide               derived from the top's cell area
   east region          339.84 um wide               set by the upright strip SRAM pairs
   lane channels        30.24 um                     three, between the four lanes
   die                  3,341.28 x 1,800.12 um       6.02 mm2, aspect ratio 1.86
   ===================  ===========================  ===================================

The outline is not final. After placement repairs the top's own area is
85.4% used, over the floorplan check's ceiling of 70%, and a trial with a
west region of 189.12 um gave a die of 6.15 mm2. The die stays within
7.0 mm2 in both cases.

The floorplan script places the pins on the sides below. Pins on the west
and east edges use Metal3 and Metal5, and pins on the south edge Metal2 and
Metal4.

.. table:: Pin sides

   =====  =======================================================================
   Side   Pins
   =====  =======================================================================
   West   ``clk`` in the channel between ``u_lane1`` and ``u_lane2``, ``rst_n``
          beside it, ``src_*`` and ``pose_*``
   East   ``stripN_*`` within the height of lane N, ``strip0`` at the south
   South  ``pclk``, ``presetn`` and ``apb_*`` under the west region, ``scan_*``
   North  none
   =====  =======================================================================

The lanes are stacked from ``u_lane0`` at the south to ``u_lane3`` at the
north, all at R0. The west region holds the intakes, the distributor, the
plane sequencer and the APB file in its south-west corner, and the east
region holds the strip SRAMs, writers and readout. The serializers should sit close to the east edge, because the
strip buses leave them 3.5 ns of the cycle.

10. Power
=========

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and their
``VSS!`` pins to ``VSS``, so the SRAM array has no separate supply.

Top signals use layers up to TopMetal1. The top's grid has Metal1 rails,
TopMetal1 straps and TopMetal2 straps, and the TopMetal2 straps are the
block's supply pins, to which the chip connects. They join the lanes'
TopMetal1 straps, which are the lanes' supply pins. Inside a lane the grid
has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins and
TopMetal1 straps.

The static IR drop limit of 3% per rail is shared between the levels, 2.0%
inside a lane and 1.0% at the top, because the drops add. No IR or power
figure has been measured yet. The workload run of the testbench gives the
activity for the power analysis.
