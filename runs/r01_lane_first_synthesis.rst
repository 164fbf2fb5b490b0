.. ----------------------------------------------------------------------------
.. r01_lane_first_synthesis.rst    first lane synthesis, run width and size
.. ----------------------------------------------------------------------------

=====================================
R01 First lane synthesis at W = 16
=====================================

The first complete lane RTL (commit e10b2d2, W = 16) was synthesized alone at
the slow corner with the technology LEF, 6.45 ns, 0.2 ns setup uncertainty
and 5% derate, and the netlist was timed by OpenSTA without wires. The
evaluator with the reciprocal was more than half of the lane.

.. table:: Lane cells and area at W = 16, first RTL

   ===============================  ========  =========  ============
   Unit                             Cells     Registers  Area (um2)
   ===============================  ========  =========  ============
   pwu_hom_eval with pwu_recip      34,800    2,458      426,529
   pwu_run_expand                   10,980    822        138,319
   pwu_win_addr                     about 5,500
   pwu_gather                       about 2,300
   pwu_lane_ctrl                    about 2,100
   pwu_lane (four SRAMs included)   60,745    5,033      1,166,047
   ===============================  ========  =========  ============

Synthesis estimated the clock met with 0.15 ns to spare. OpenSTA on the same
netlist, without wires, gave -0.87 ns in the evaluator's second product
stage and -0.44 ns in the window read enable.

The lane's standard cells came to about 781,000 um2. The floorplan gives a
lane about 3,250 x 420 um, whose free area beside the 2 x 2 window SRAM block
is about 0.95 mm2, so 62% utilization allows about 0.59 mm2 of cells with
scan. The lane was therefore about a third too large for the die of 7 mm2.

Cause and fix
=============

Most of the area was nine products of about 24 x 24 bits, their
partial-product registers and the expansion of 16 samples at 2^-20. Every
register of this kit has a reset pin, so the 5,033 registers alone took about
247,000 um2. The specification was changed so that only the run's start
(u0, v0) keeps full precision and the differences use shortened operands
(section 3.2), the expansion works at 2^-16, and the products take five
stages. The run width was set to 8 by the rule of the plan's section 10 (see
R02), which also halves the expansion and the gathers.

Not checked in this run: placement, scan, clock gating in the layout, and
the top level.
