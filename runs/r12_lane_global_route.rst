.. ----------------------------------------------------------------------------
.. r12_lane_global_route.rst    lane global routes, port buffers and antennas
.. ----------------------------------------------------------------------------

=====================================
R12 Lane global route and antennas
=====================================

1. Run
======

``flow/common/global_route.tcl`` routes the lane with the tree of R11 on
Metal2 to Metal5, repairs timing on the routes, repairs antennas and places
fill cells without decap. Detailed routing starts only from a global route
without overflow.

2. Layer adjustments
====================

With 0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5, 57 tracks
stayed over the adjusted capacity on 52 gcell edges. All lay in the SRAM
channel (x 2,116 to 2,376 um), where the read data, addresses and run
offsets cross east to west on the horizontal layers:

::

   [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 57 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2332.8, 187.2) (2361.6, 216.0) um: 104% of what detailed routing can fill

The first route was tried with each setting below, on the same tree.

.. table:: Overflow of the first global route by adjustment

   ======  ======  ======  ======  ==================
   Metal2  Metal3  Metal4  Metal5  Overflow (tracks)
   ======  ======  ======  ======  ==================
   0.65    0.50    0.15    0.15    57
   0.65    0.45    0.15    0.15    45
   0.65    0.40    0.15    0.10    7
   0.65    0.40    0.10    0.05    3
   0.65    0.35    0.15    0.05    0
   ======  ======  ======  ======  ==================

At 0.30 on Metal3 the incremental route after repair still left one track
over on one edge, and 0.25 cleared it. The lane is routed with 0.65, 0.25,
0.15 and 0.05. Detailed routing then closed in seven passes.

3. Port buffers
===============

The first global route left 22 antenna violations that repair did not mend,
all on input port nets, for example::

   Net: win_data[26]
     Pin:   rebuffer1153/A (sg13g2_buf_2)
       Layer: Metal3
         Cumulative area ratio: 1401.53
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Setup repair at placement had moved the port buffers of 51 ports more than
50 um from their pins, so the pin's wire ran to the buffer's gate. The port
nets are kept from the repairs after the tree, so that hold repair adds no
second cell at a pin, and repair may not put a diode on a kept net. The tree
stage now moves each port buffer more than 20 um from its pin back to the
pin first.

.. table:: Port nets before and after

   ======================================  =======  ======
   Item                                    Before   After
   ======================================  =======  ======
   ports with a load over 50 um away       51       0
   port nets with more than one pin        20       0
   antenna violations after repair         22       0
   ======================================  =======  ======

4. Results
==========

.. table:: Global route of the routed lane

   ====================================  ===========
   Item                                  Value
   ====================================  ===========
   overflow after repair                 0
   antenna violations                    0
   fill cells                            34,371
   WNS, slow, on the routes              +0.169 ns
   worst hold, fast, on the routes       +0.100 ns
   ====================================  ===========
