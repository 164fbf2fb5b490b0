.. ----------------------------------------------------------------------------
.. r57_release_signoff.rst    release run of release 1.6 from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
R57 Release run of release 1.6
=================================================

1. Run
======

Commit 7682170 was cloned into an empty folder with an empty build folder
on the replaced machine, and ``make signoff`` ran from 05:46 to 08:33 UTC on
2026-12-25 (10,013 s). It built the base lane and top, revision 02h on the
base's routed database and revision 03h on 02h's, the W16 derivative's lane
and top in their tree, and the hand-off views of all of them, and then ran
the 75 sign-off steps. A CI run on another clean checkout shared the
machine from 06:58 to 07:22. The clone has no locked
folder beside it, so sign-off's lock check was not applicable there.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS pwu_lane: 29 passed
   SIGNOFF OPEN pwu_top (not signed off): 29 passed; open: mutants
   SIGNOFF OPEN pwu_top_02h (not signed off): 30 passed; open: mutants
   SIGNOFF OPEN pwu_top_03h (not signed off): 30 passed; open: mutants
   SIGNOFF PASS pwu_lane_w16: 29 passed
   SIGNOFF OPEN pwu_top_w16 (not signed off): 29 passed; open: mutants
   1 of the sign-off steps failed

Every level's figures matched its recorded ones (the record check passed at
each level), and every top is open on its ``tool:`` mutant row alone.

.. table:: Sign-off slack of R57

   ==============  ==============  =============
   Level           Setup (ns)      Hold (ns)
   ==============  ==============  =============
   pwu_lane        +0.257          +0.025
   pwu_top         +0.134          +0.040
   pwu_top_02h     +0.133          +0.040
   pwu_top_03h     +0.133          +0.040
   pwu_lane_w16    +0.206          +0.090
   pwu_top_w16     +0.163          +0.056
   ==============  ==============  =============

3. Steps
========

74 of the 75 steps passed, among them ``base-same`` (the lane's and the
01h and 02h tops' DEF and GDS equal to release 1.5's sums), every
equivalence, floorplan, spare, scan flush, X-check and gate-level step, the
flat runs of all four tops on both parasitics with no budget miss or
negative crossing slack, the proofs and their seeded faults on the base
RTL, the reset crossing test and its broken run, and the W16 bench, drain
and retire-rule runs. The IR split is 0.631% for the base and 0.796% for
the derivative, against 3%. The longest steps were the lanes' sign-off
(1,366 s for the W16 lane, 1,162 s for the base lane).

The failed step is ``w16-signoff-slack``:

.. code-block:: text

   FAIL setup: u_win_mem.capture_data[20]$_DFF_P_/D is +0.039 ns more optimistic than sign-off, beyond 0.02 ns
   FAIL correlation lane: 1 bounds missed

This is the W16 lane's known correlation miss (R54, R56). At commit 7682170
the correlation check did not read the pending list. Commit 17aa14f lists
the miss as ``correlation_lane_w16``, and the same check then reports it as
listed and passes.

4. Not run
==========

``reset-crossing-mutant`` and the W16 proofs are not in the release run of
this commit. The kit's extra DRC rules were not run on the 03h or W16 top.
