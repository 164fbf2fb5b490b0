.. ----------------------------------------------------------------------------
.. r59_release_signoff.rst    release run of release 1.7 from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
R59 Release run of release 1.7
=================================================

1. Run
======

Commit f35eb15 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran from 11:19 to 14:14 UTC on 2026-12-25
(10,537 s). It built the base lane and top, revisions 02h, 03h and 04h,
each on the routed database of the one before, the W16 derivative's lane
and top in their tree, and the hand-off views of all of them, and then ran
the 87 sign-off steps. A CI run on another clean checkout (commit 83d765b)
shared the machine from 11:19 to 11:50. The clone has no locked folder
beside it, so sign-off's lock check was not applicable there.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS pwu_lane: 29 passed
   SIGNOFF OPEN pwu_top (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN pwu_top_02h (not signed off): 30 passed; open: mutants
   SIGNOFF OPEN pwu_top_03h (not signed off): 30 passed; open: mutants
   SIGNOFF PASS pwu_top_04h: 31 passed
   SIGNOFF PASS pwu_lane_w16: 29 passed
   SIGNOFF PASS pwu_top_w16: 30 passed
   0 of the sign-off steps failed

Every level's figures matched its recorded ones (the record check passed at
each level). The 01h, 02h and 03h tops are open on their ``tool:`` mutant
rows alone, with the draws of R57 (24, 24 and 25 of 30 caught, 19 of 20 in
each control draw): sign-off 1.6d, tried again, gave the same survivors.
Revision 04h's top and the W16 top pass their mutant checks, 26 of 30, on
revision 04h's RTL.

.. table:: Sign-off slack of R59

   ==============  ==============  =============
   Level           Setup (ns)      Hold (ns)
   ==============  ==============  =============
   pwu_lane        +0.257          +0.025
   pwu_top         +0.134          +0.040
   pwu_top_02h     +0.133          +0.040
   pwu_top_03h     +0.133          +0.040
   pwu_top_04h     +0.133          +0.040
   pwu_lane_w16    +0.206          +0.090
   pwu_top_w16     +0.176          +0.050
   ==============  ==============  =============

3. Steps
========

All 87 steps passed, among them ``base-same`` (the lane's and the 01h
and 02h tops' DEF and GDS equal to release 1.5's sums), every equivalence,
floorplan, spare, scan flush, X-check and gate-level step, the flat runs of
all five tops on both parasitics with no budget miss or negative crossing
slack, the proofs and their seeded faults on the base RTL, and the W16
bench, drain and retire-rule runs. The reset crossing test passed on
revision 04h and on the W16 tree's RTL, and its broken runs saw the faults
that they must (3,368 findings on revision 02h, 40,737 from scenario E on
on revision 03h, 5,425 in scenario D on mutant 7). The correlation checks
passed at the base's levels and listed the W16 levels' known misses:

.. code-block:: text

   LIST setup: u_win_mem.capture_data[20]$_DFF_P_/D is +0.039 ns more optimistic than sign-off, beyond 0.02 ns
   LIST correlation lane: 1 bounds missed, listed as correlation_lane_w16
   LIST setup: u_strip_out1.entry[46]$_DFFE_PP0P_/D is +0.021 ns more optimistic than sign-off, beyond 0.02 ns
   LIST correlation top: 1 bounds missed, listed as correlation_top_w16

The IR split is 0.631% for the base and 0.805% for the derivative, against
3%. The longest steps were the lanes' sign-off (1,297 s for the base lane,
1,228 s for the W16 lane).

4. Not run
==========

The W16 proofs (``make w16-formal``) and the kit's extra DRC rules on the
tops are not in the release run; R58 ran them on the same layouts. The
block is not signed off, because the 01h, 02h and 03h tops stay open on
their ``tool:`` rows.
