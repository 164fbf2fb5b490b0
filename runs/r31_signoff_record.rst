.. ----------------------------------------------------------------------------
.. r31_signoff_record.rst    sign-off of the 64% layout, figures recorded
.. ----------------------------------------------------------------------------

===============================================
R31 Sign-off of the 64% layout, figures recorded
===============================================

1. Run
======

The lane and the top of R30 were signed off in a development build with
``--record``, so that ``runs/signoff.csv`` holds the figures of the changed
design before the release run compares against them. The lane ran at commit
c0c9979 and the top at commit e13fcda. The lane's layout is the same in
both: its GDS, DEF, netlist and abstract were rebuilt at e13fcda and came out
byte for byte the same, so the top's levels check accepted the lane's run.
The top's configuration from commit dcb3ec7 on leaves out the kit's extra DRC
rules, as the release bar does over 10,000 cells. The lane keeps them.

.. table:: Verdicts

   ========  =========================================================  ==========
   Level     Summary line                                               DRC time
   ========  =========================================================  ==========
   pwu_lane  SIGNOFF PASS pwu_lane: 29 passed                           965 s
   pwu_top   SIGNOFF OPEN pwu_top (not signed off): 29 passed; open:    328 s
             mutants
   ========  =========================================================  ==========

The record check was not compared in this run (its figures were written),
and the top's goals check passed with the die at 5,858,727 um2 against the
goal of 6,075,000 um2.

2. Figures
==========

The figures below are sign-off's, from the two reports of this run.

.. table:: Sign-off figures of R31

   ==============================  =============  =============
   Figure                          pwu_lane       pwu_top
   ==============================  =============  =============
   setup slack, slow corner        +0.272 ns      +0.191 ns
   hold slack, fast corner         +0.100 ns      +0.071 ns
   die area                        1,189,056 um2  5,858,727 um2
   synthesized cells               35,243         9,953
   power, workload, typ_1p20V_25C  51.11 mW       229.57 mW
   mutants, all draw               27 of 30       24 of 30
   mutants, control draw           19 of 20       19 of 20
   pose latency, plane cycles      31, 32,003     31, 32,003
   ==============================  =============  =============

3. Mutants
==========

The top's draw has six survivors. Five are those of release 1.0, and one is
new in the coefficient beats (``rtl/pwu_lane_ctrl.sv:76``, beat 3 written
into both banks), which no port can show (``tb/README.rst``, section 7).
The new mutant took the slot of a caught one in the draw, so the score fell
from 25 to 24 of 30. The item stays in the pending list.
