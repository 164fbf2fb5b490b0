.. ----------------------------------------------------------------------------
.. formal_pose_commit.rst    proof of the pose commit, start and beat rules
.. ----------------------------------------------------------------------------

==============================================================
Proof of the pose commit, plane start and coefficient beats
==============================================================

1. Proof
========

A plane start and a pose commit in the same cycle cannot be placed from the
top's ports, so the rule of the specification, section 5.2, is proved on the
pose intake unit alone. The unit's inputs are free in every cycle: ``take``
(the plane start), ``pose_data``, ``pose_valid``, ``pose_last`` and
``rst_n``, which is asserted in the first cycle only. A checker follows the
pose port by the update rules of the specification, section 5.2, and of the
interface description, section 4.2. It assembles each complete update
itself, drops early and late ones, and keeps its own ready buffer and
counts. The assertions below hold in every cycle outside reset.

.. table:: Assertions

   ====================  ==================================================================
   Assertion             Rule
   ====================  ==================================================================
   pose_ready_rule       ``pose_ready`` is low in the first cycle after reset and in each
                         commit cycle, and high in every other cycle
   commit_cycle          ``commit_pending`` is high exactly in the cycle after the last
                         word of a complete update
   ready_flag            ``ready_valid`` is set by every commit and cleared by a start in
                         a cycle without a commit
   ready_update          while an update is ready, ``ready_coef`` holds the newest
                         committed one (h_i at bits 32 i + 31 to 32 i), which is the update
                         that a start in that cycle takes
   replaced_count        ``pose_replaced`` counts the commits that find an update ready and
                         no start in the same cycle
   committed_count       ``poses`` counts every commit
   both_keeps_new        after a start and a commit in one cycle, the new update is ready
   both_not_counted      and ``pose_replaced`` is unchanged
   ====================  ==================================================================

A start with no update ready is left free as well, although the plane
sequencer never starts a plane without ``ready_valid``. The checker expects
such a start to change nothing. ``pose_errors`` is not checked, because the
specification gives no cycle for its count.

The targets are ``make formal`` (proof and cover) and ``make formal-broken``
(section 3), from the make include ``tests/formal/formal.mk``. The proof runs
in SymbiYosys v0.68 in prove mode with ABC's ``pdr`` engine, which gives an
unbounded result: a pass holds in every reachable state, with no depth
limit. Yosys reads the unit and the checker through ``read_slang``, and the
asynchronous reset is modelled at cycle resolution. The model holds 1,685
register bits.

2. Results
==========

The proof passed and every cover was reached. The runs were made by
``make formal formal-broken`` on the unit as it stands at commit 05ab106,
with the logs in ``build/formal/`` (``prove.log``, ``cover.log`` and
``seeded.log``).

.. code-block:: text

   engine_0: Property proved.  Time =    56.73 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

.. table:: Results

   =========================  =======  ==========================  ===========
   Task                       Engine   Result                      Time
   =========================  =======  ==========================  ===========
   prove                      pdr      PASS, unbounded             58 s
   cover                      yices    5 of 5 reached by step 20   under 1 s
   seeded fault (section 3)   pdr      FAIL at step 20             3 s
   =========================  =======  ==========================  ===========

The covers show that each case occurs from reset. Step 0 is the reset
cycle, and an update of eight consecutive words commits at step 10 at the
earliest.

.. table:: Covers

   ========================  ===================================================  =====
   Cover                     Case                                                 Step
   ========================  ===================================================  =====
   dropped_seen              an early ``pose_last`` ends an update, dropped       2
   start_alone_seen          a start takes the ready update, no commit            11
   replacement_seen          a commit replaces an unused update                   19
   start_with_commit_seen    a start and a commit in one cycle, an update ready   19
   kept_taken_seen           a later start takes the update left ready by that    20
   ========================  ===================================================  =====

A bounded check of an earlier form of the checker, without the two
``both_`` assertions, was tried first and was stopped. Yices spent more than
15 minutes on step 17, and ABC's ``bmc3`` took 590 s for that step alone, so
neither reached two complete updates with gaps. The ``pdr`` engine was used
instead.

3. Seeded fault
===============

``make formal-broken`` writes a copy of the unit into the build folder with
one line changed, so that a start in the commit cycle, with an update
ready, clears the ready buffer. The new update is then taken with the start
instead of staying ready. The target fails unless the edit applies to
exactly one line and the proof fails on an assertion.

.. code-block:: text

   <     end else if (commit_pending) begin
   >     end else if (commit_pending && !(take && ready_valid)) begin
   failed assertion pose_commit_formal.\check.both_keeps_new at pose_commit_check.sv:132.7-132.77 step 20
   failed assertion pose_commit_formal.\check.ready_flag at pose_commit_check.sv:106.7-106.54 step 20
   failed assertion pose_commit_formal.\check.ready_update at pose_commit_check.sv:107.7-107.71 step 20
   DONE (FAIL, rc=2)
   fault seen, as it must be

4. Coefficient beats
====================

4.1 Proof
---------

The plane sequencer now sends the coefficient set to the lanes in four
64-bit beats (the specification, section 4.3), and beats 1 to 3 leave from a
hold register that is loaded at the plane start. From commit 77d40f9 the
proof joins the pose intake to the plane sequencer with the top's wiring of
``take``, ``ready_valid``, ``ready_coef`` and ``commit_pending``, so ``take``
comes from the sequencer and is no longer free. The pose port, ``rst_n``,
the staged configuration (``stage_enable``, ``stage_fill``,
``stage_loaded``), ``first_write`` and the captured ``coef_ready`` of the
four lanes are free inputs. The checker of section 1 is kept as it was. A
second checker records ``ready_coef`` at every ``take`` and counts the beats
itself. The model holds 2,231 register bits, against 1,685 before.

The captured ``coef_ready`` is constrained by one assumption. Every lane's
captured ``coef_ready`` is 1 in the cycle of ``coef_valid`` and in the cycle
after it, and is free in every other cycle, including the cycles after
reset. The top's capture register adds one edge, so the captured value in
those two cycles is the lane's output in the cycle before ``coef_valid`` and
in the cycle of ``coef_valid``. The specification, section 4.3, makes both 1.
The top raises ``coef_valid`` only while every lane shows ``coef_ready``, and
a lane drops it only at the edge after a ``coef_valid`` and raises it again
only after the plane's 32,000 runs. Neither cycle can be left out. With the
assumption on the cycle of ``coef_valid`` alone, or on the cycle after it
alone, the proof fails on ``no_restart`` and ``launch_held``, at steps 34
and 33 respectively, because a second plane start then falls inside the
beats. These two runs were made by hand on the files of 77d40f9 with the
assumption edited.

The assertions below are added to those of section 1 and hold in every
cycle outside reset.

.. table:: Beat assertions

   ====================  ==================================================================
   Assertion             Rule
   ====================  ==================================================================
   start_follows_take    ``coef_valid`` is high exactly in the cycle after ``take``
   beat_order            ``coef_beat`` is 1, 2 and 3 in the three cycles after
                         ``coef_valid`` and 0 in every other cycle
   no_restart            ``coef_valid`` is never high in those three cycles
   beat_words            ``coef_data`` carries h7 and h6 with ``coef_valid``, then h1 and
                         h0, h3 and h2, h5 and h4, all from the update taken at the
                         transfer's ``take``
   launch_held           ``coef_parity``, ``coef_slot_base`` and ``cfg_fill`` keep their
                         beat 0 values through beats 1 to 3
   ====================  ==================================================================

The data is compared at its full width. No bit of the RTL or of the checker
is cut down.

4.2 Results
-----------

The proof passed and every cover was reached. The runs were made by
``make formal formal-broken`` at commit 77d40f9, with the logs in
``build/formal/``.

.. code-block:: text

   engine_0: Property proved.  Time =   127.64 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The table below compares the run times of that run with a run of the
earlier proof (pose intake alone) on the same machine at commit d35a7ff.

.. table:: Run times

   ==========================  =======================  =======================
   Task                        Before (d35a7ff)         After (77d40f9)
   ==========================  =======================  =======================
   prove                       PASS, 71 s               PASS, 129 s
   cover                       5 of 5 reached, 0 s      8 of 8 reached, 3 s
   seeded fault, pose intake   not run                  FAIL at step 30, 5 s
   seeded fault, beats         none                     FAIL at step 36, 57 s
   ==========================  =======================  =======================

The whole of ``make formal formal-broken`` took 3 min 16 s. The new covers
are listed below. The five covers of section 2 are reached at steps 2, 11,
19, 19 and 23. ``kept_taken_seen`` comes three steps later than before,
because a second start now comes four cycles after the first at the
earliest.

.. table:: Beat covers

   ======================  ============================================================  =====
   Cover                   Case                                                          Step
   ======================  ============================================================  =====
   reset_in_beats_seen     a core reset in the cycle after beat 0, 1 or 2                13
   held_over_commit_seen   a commit in beat 1 or 2 makes an update with other h4 and     20
                           h5 ready, and beat 3 still carries the taken h4 and h5
   closest_starts_seen     two plane starts four cycles apart, beat 0 of the second in   21
                           the cycle after beat 3 of the first
   ======================  ============================================================  =====

4.3 Seeded fault
----------------

``make formal-broken`` now runs two seeded faults, the one of section 3
(``make formal-broken-pose``) and a copy of the plane sequencer with one line
changed (``make formal-broken-beats``). That copy sends beats 1 to 3 from the
ready buffer instead of the hold register. Both targets fail unless the edit
applies to exactly one line and the proof fails on an assertion.

.. code-block:: text

   <         coef_data <= coef_hold[coef_beat];
   >         coef_data <= ready_coef[64*coef_beat +: 64];
   failed assertion pose_commit_formal.\beats.beat_words at coef_beats_check.sv:80.7-80.95 step 36
   DONE (FAIL, rc=2)
   fault seen, as it must be

In the counterexample an update commits in beat 1, so beat 3 carries the new
update's h5 and h4 instead of the taken ones.

Since commit 16ecced the beats shift out of the hold register, and the edit
of the seeded copy follows it (commit 921dc74). On that RTL the run gave:

.. code-block:: text

   <         coef_data <= coef_hold[0];
   >         coef_data <= ready_coef[64*coef_beat +: 64];
   failed assertion pose_commit_formal.\beats.beat_words at coef_beats_check.sv:80.7-80.95 step 21
   DONE (FAIL, rc=2)
   fault seen, as it must be

The proof passed on that RTL and all 8 covers were reached in the same run. The fault of section 3 is
still found in the joined harness, on ``both_keeps_new`` and ``ready_flag``
at step 30.

5. Not covered
==============

The lanes' use of ``coef_beat`` and of their banks is checked only by the
testbench runs. The lanes themselves are not in the proof, and their
captured ``coef_ready`` follows the assumption of section 4.1 rather than
the lane's own logic. Because the sequencer starts a plane only with an
update ready, a start with no update ready, which section 1 left free, no
longer occurs in the proof. The proof begins from reset, so states left by
scan shift are not covered, and the specification requires a core reset
after shift in any case.

6. Release run R32
==================

The release run R32 ran ``make formal`` at commit cc600e2, on the plane
sequencer that shifts beats 1 to 3 out of its hold register (commit
16ecced). The proof passed and all eight covers were reached, at the steps
of section 4.2 (2, 11, 13, 19, 19, 20, 21 and 23).

.. code-block:: text

   engine_0: Property proved.  Time =   128.19 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The prove task took 129 s and the cover task 3 s, as at 77d40f9. The seeded
faults (``make formal-broken``) are not part of ``make signoff`` and were
not run in R32.
