.. ----------------------------------------------------------------------------
.. r11_lane_clock_tree.rst    lane clock tree and early SRAM clocks
.. ----------------------------------------------------------------------------

======================================
R11 Lane clock tree and SRAM clocking
======================================

1. Run
======

The placed lane (``build/lane/6_detail_place.odb``, WNS -0.035 ns on ideal
clocks) was given its clock tree by ``flow/common/cts.tcl`` with clusters of
at most 8 sinks, buffers ``sg13g2_buf_4``, ``_8`` and ``_16`` and a skew
bound of 0.20 ns. The constraints were read again after the tree, so that the
port budgets count from the registers' mean arrival, and setup and hold were
repaired with the slow and fast corners loaded together (setup margin
0.05 ns, hold margin 0.10 ns).

2. Buffer distance
==================

The tree builder takes any distance under 40 rows (151.2 um) as 151.2 um.
Each setting below was built on the same placement, before repair and with
the SRAM clock gates still on the tree.

.. table:: Tree by buffer distance

   ==================  ==========  ==============  ========  ========
   Distance            Levels      Latency (ns)    Skew      Buffers
   ==================  ==========  ==============  ========  ========
   151.2 um            22 to 24    2.675 to 2.746  71 ps     484
   200 um              17 to 19    2.411 to 2.512  101 ps    450
   none                7 to 9      1.441 to 1.619  178 ps    393
   ==================  ==========  ==============  ========  ========

The lane's clock pin sits on its west edge and the tree spans 2.9 mm. A
capped distance cuts the trunk into 150 to 200 um steps, which adds 1 ns of
insertion that the top would have to repeat in its own tree. The lane is
built without a cap. With the default buffer choice the builder kept to the
``sg13g2_buf_1`` family and gave 24 levels, so the buffers are named.

3. Early SRAM clocks
====================

Each SRAM port is clocked through its ``sg13g2_slgcp_1`` gate in
``u_win_mem.u_ram_pP_wW``. The eight gates' clock pins are taken off the
clock while the tree is built. They are then driven by a chain of five
``sg13g2_buf_16`` from the clock port to the middle of the SRAM channel,
one for every 550 um, kept out of the repairs. The 128 read registers
(``u_win_mem.rd_data*``) get one ``sg13g2_buf_4`` on each of their 26 leaf
nets, which clocks them later than the rest of the tree. The paths from the
read register into the gather had 2.37 ns to spare.

The arrivals below were measured on the routed and extracted lane by
``report_port_clocks`` (``build/lane/reports/final_clocks.rpt``), as the
late arrival of the rising edge.

.. table:: Clock arrival on the routed lane (ns)

   ================================  ======  ======  ======
   Pins                              slow    typ     fast
   ================================  ======  ======  ======
   port registers, mean (712)        1.417   0.928   0.650
   SRAM clock pins (16)              1.006   0.662   0.462
   read registers, mean (128)        1.552   1.012   0.706
   SRAM ahead of the registers       0.41    0.27    0.19
   SRAM ahead of the read register   0.55    0.35    0.24
   ================================  ======  ======  ======

The SRAM clock comes 0.41 ns early at the slow corner, not the 1 ns of the
plan. The early chain is as long as the tree's trunk, so it can only save
the tree's last levels and the gate's own delay is added to it. A full 1 ns
would need 0.6 ns more insertion in the register tree, which the top would
carry as well. The late read register adds 0.14 ns for the read path alone.

4. Port registers
=================

The spread was measured over the registers that a port reaches or is
reached from, by the project's script in ``flow/common/clocks.tcl``.

.. table:: Port register arrival on the routed lane (ns)

   ========  =======  =======  =======  ========  ======================
   Corner    Mean     Min      Max      Spread    Largest from the mean
   ========  =======  =======  =======  ========  ======================
   slow      1.417    1.376    1.450    0.074     0.041
   typ       0.928    0.901    0.953    0.052     0.027
   fast      0.650    0.625    0.669    0.044     0.025
   ========  =======  =======  =======  ========  ======================

The tree log reads::

   [INFO CTS-0901]  Latency 1359.0 - 1416.2 ps, skew 57.2 ps, largest slew at a register 99.8 ps, wire 48919 um
   [WARNING CTS-0928] By the timer the registers of clk lie 224.9 ps apart, over all ways and edges, derates included.

5. Results
==========

.. table:: Lane before and after the tree

   ======================  ==============  ==============
   Item                    Placed          After the tree
   ======================  ==============  ==============
   WNS, slow               -0.035 ns       +0.153 ns
   worst hold, fast        not repaired    +0.100 ns
   standard cells          40,067          40,428
   cell area               505,485 um2     514,339 um2
   clock buffers           0               392 + 5 + 26
   ======================  ==============  ==============

6. Not checked
==============

The early chain and the late leaf buffers are set by hand and are not
balanced by the tree builder, so a change of placement needs the report
above read again.
