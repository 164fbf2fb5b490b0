.. ----------------------------------------------------------------------------
.. r02_run_width.rst    run width chosen by cell count
.. ----------------------------------------------------------------------------

==================================
R02 Run width from the cell count
==================================

The plan sets the run width to the legal value whose total cell count comes
nearest 128,000. After the lane was reworked (R01), both levels were
synthesized from commit 5db6688 at each legal width by the project's
synthesis script, with only ``RUN_WIDTH`` changed. The top counts its own
cells, with the four lanes as black boxes.

.. table:: Synthesized cells by run width

   =====  ===========  ============  ==========  ========================  ==============
   W      Lane cells   Lane area     Top cells   Total (4 lanes and top)   From 128,000
                       (um2)
   =====  ===========  ============  ==========  ========================  ==============
   8      35,909       447,172       9,785       153,421                   +25,421
   10     37,021       457,590       11,740      159,824                   +31,824
   16     43,556       537,328       9,875       184,099                   +56,099
   =====  ===========  ============  ==========  ========================  ==============

W = 8 comes nearest, so the design is built at W = 8. A plane then takes
32,000 cycles of runs, and the locked throughput goal, which multiplies the
plane time by the width, is unchanged. The latency table gives 31 cycles at
W = 8, and the testbench measured 31 (R03).

Every width is over the plan's estimate, because the exact evaluator and
reciprocal, which do not scale with W, are about two thirds of a lane. The
lane's size limit (54,000 cells, with synthesis allowed 1.5 times that) and
the top's (40,000) are met at every width.

Not checked here: the placed size of each width. Only W = 8 was placed.
