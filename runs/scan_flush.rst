.. ----------------------------------------------------------------------------
.. scan_flush.rst    scan shift through every chain at both levels
.. ----------------------------------------------------------------------------

==========================================
Scan flush of the placed and routed chains
==========================================

1. Run
======

The scan flush shifts a pseudo-random stream into every ``scan_in`` in mode
``shift`` and requires each ``scan_out`` to repeat its own chain's stream
after exactly the chain's length, for 256 bits past the longest chain. Each
chain has a stream of its own, so two chains crossed at equal depth fail
too. The lengths come from the stitch report, and the script first requires
their sum at each level to equal the scan flops in the netlist. The cells
are the kit's Verilog models, run by the simulator in four states with
timing checks off. Mode ``shift`` is 40 ns on both clocks, ``scan_en`` and
(at the top) ``scan_mode`` are 1 and both resets are held inactive. The top
is simulated with its four lanes from the lane's netlist.

The target is ``make scan-flush``, and ``make scan-flush-broken`` runs the
seeded faults of section 3, each of which must fail.

2. Results
==========

The flush was run on the placed netlists (written from each level's
``6_detail_place.odb`` in a session of the router) and then on the routed
``final.v`` of both levels, which hold the clock trees and hold buffers.

.. table:: Chains and results

   ========  ======  ===================  =====================  ==========  ==========
   Level     Chains  Lengths              Netlist                Scan flops  Result
   ========  ======  ===================  =====================  ==========  ==========
   lane      5       493, 494 x 4         placed (026ddb1ae79e)  2,469       5 of 5 pass
   top       23      lanes as above,      placed (8d5fd5b71d25)  2,484 own   23 of 23 pass
                     1,198, 1,198, 88
   lane      5       493, 494 x 4         routed (e3e6db9707dd)  2,469       5 of 5 pass
   top       23      as above             routed (be421774eb21)  2,484 own   23 of 23 pass
   ========  ======  ===================  =====================  ==========  ==========

The netlists are named by the first 12 digits of their SHA-256. A run of the
top takes about 1.5 s for 1,454 shift cycles. The routed top ended so::

   CHAIN 20 length 1198 measured 1198 PASS
   CHAIN 21 length 1198 measured 1198 PASS
   CHAIN 22 length   88 measured   88 PASS
   SCAN PASS 23 chains

3. Seeded faults
================

Three netlist copies were made by the script, and each was rejected.

.. table:: Seeded faults

   ======  =================================================  ======================================
   Level   Fault                                              Report
   ======  =================================================  ======================================
   lane    SCD of the flop at depth 247 of chain 2 tied to 0  chain 2 fails, 107 of 256 bits differ
   lane    SCD nets of the flops at depth 300 of chains 1     chains 1 and 3 fail, each repeats the
           and 3 swapped                                      other's input after 494 flops
   top     SCD nets of the flops at depth 600 of chains 20    chains 20 and 21 fail, each repeats
           and 21 swapped                                     the other's input after 1,198 flops
   ======  =================================================  ======================================

The report of the lane's swapped pair::

   CHAIN  1 length  494 measured   -1 FAIL: 120 of 256 bits differ, first at cycle 494 (out 1, expected 0)
   CHAIN  1 repeats the input of chain 3 after 494 flops

The swap keeps every chain's length, so a check that only counted flops
would have passed it.

4. Not checked
==============

* The simulation has no delays. A race between a clock tree and a short
  scan path would make a chain look shorter and fail, so it cannot pass
  unseen, but the flush says nothing about shift timing, which the
  sign-off timing of mode ``shift`` covers.
* The lengths come from the flow's own stitch report. A flop left out of
  every chain would change the flop count and fail, but a flop that is in
  two chains while another is in none would not.
* The capture cycle (``scan_en`` low for one clock) and the lockstep of the
  lanes' chains with the top's are not simulated.
* The routed netlists were written while the layout was still being
  iterated. A new layout needs the target run again.

5. Release run R32
==================

The release run R32 (commit cc600e2) ran ``make scan-flush`` on the routed
netlists of the 64% layout, lane ``final.v`` c0f1bab0bffa and top
``final.v`` 4c1d7966ae39. Every chain passed at its stitched length. The
lane lost one scan flop against the layouts above, and chains 20 and 21 of
the top gained 21 each.

.. table:: Chains and results of R32

   =====  ======  ==========================  ==========  ============  ===========
   Level  Chains  Lengths                     Scan flops  Shift cycles  Result
   =====  ======  ==========================  ==========  ============  ===========
   lane   5       493, 494, 493, 494, 494     2,468       750           5 of 5 pass
   top    23      lanes as above, 1,219,      2,526 own,  1,475         23 of 23 pass
                  1,219, 88                   12,398 all
   =====  ======  ==========================  ==========  ============  ===========

The routed top ended so::

   CHAIN 20 length 1219 measured 1219 PASS
   CHAIN 21 length 1219 measured 1219 PASS
   CHAIN 22 length   88 measured   88 PASS
   SCAN PASS 23 chains

The seeded faults of section 3 (``make scan-flush-broken``) are not part of
``make signoff`` and were not run on these netlists.
