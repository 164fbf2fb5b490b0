.. ----------------------------------------------------------------------------
.. r32_release_signoff.rst    release build and sign-off of both levels
.. ----------------------------------------------------------------------------

=============================================
R32 Release build and sign-off of both levels
=============================================

1. Run
======

A clean clone of commit cc600e2 was built with an empty build folder, and
``make signoff`` was run on it (00:36 to 01:24 UTC on 2026-12-23). The make
target builds both levels from synthesis to GDS and the hand-off views, and
then runs every sign-off step and reports each. The design files are those
of R30 and R31, and sign-off gave the same figures as R31 recorded, so the
record check passed at both levels. The lock check ran in this clone and
found none of the 86 locked files missing or changed.

The steps and their summary lines are listed below.

.. table:: Steps of make signoff

   ====================  =======  ========  ==============================================
   Step                  Verdict  Time (s)  Summary line
   ====================  =======  ========  ==============================================
   signoff-lane          PASS     937       SIGNOFF PASS pwu_lane: 30 passed
   signoff-top           PASS     433       SIGNOFF OPEN pwu_top (not signed off): 30
                                            passed; open: mutants
   gds-same              PASS     7         2 equal files without dates
   equiv-final           PASS     19        routed netlists equal to synthesis at both
                                            levels
   check-floorplan       PASS     3         0 misses and 1 listed miss in 45 items
   views-check           PASS     51        17 read-back items pass, GDS PASS twice
   scan-flush            PASS     3         SCAN PASS 23 chains
   xcheck                PASS     1         XCHECK PASS in all six runs
   gatesim-final         PASS     164       20 of 20 reset runs on routed netlists
   flat-timing           PASS     507       6 budget misses, all listed, 0 other misses
   flat-timing-signoff   FAIL     453       0 budget misses, and the listed row must go
   serializer-drain      PASS     18        full rate 32,003 cycles, at 25/96 32,006
   formal                PASS     134       proof passed, 8 cover statements reached
   signoff-slack         PASS     0         lane +0.013 / +0.078, top +0.097 / +0.059
   signoff-ir-split      PASS     1         0.164% + 0.311% = 0.475% of 3.0%
   ====================  =======  ========  ==============================================

The run ended with "1 of the sign-off steps failed". The make step of the
top passes because the command ran to its end and its open item is the one
in the pending list. The top itself is not signed off.

2. Sign-off figures
===================

The figures below are from the two sign-off reports of this run.

.. table:: Sign-off figures of R32

   ===============================  ===================  ===================
   Figure                           pwu_lane             pwu_top
   ===============================  ===================  ===================
   setup slack, slow corner         +0.272 ns            +0.191 ns
   hold slack, fast corner          +0.100 ns            +0.071 ns
   die area                         1.1891 mm2           5.8587 mm2
   die area goal                    <= 1.224 mm2, met    <= 6.075 mm2, met
   synthesized cells                35,243               9,953
   standard cells routed            39,693               16,067
   power, workload, typ_1p20V_25C   51.11 mW             229.57 mW
   static IR drop, VDD / VSS        0.164% / 0.099%      0.311% / 0.250%
   mutants, all draw                27 of 30             24 of 30, missed
   mutants, control draw            19 of 20             19 of 20
   pose latency, plane cycles       31, 32,003           31, 32,003
   ===============================  ===================  ===================

The top's power counts each lane and each SRAM by its Liberty view (205.75
mW of macro power), so the top's figure contains the four lanes. Against
R28 the die is 343,478 um2 smaller and both levels meet their area goals.

Lines from the reports::

  PASS  setup/func/slow_1p08V_125C  0.27222 ns (at least 0), lane_position[0]$_DFF_P_/Q to u_win_addr.address_fill[0]$_DFF_P_/D
  PASS  drop/VDD     0.16425 % (at most 2), 1.97 mV at output5540 (1.95, 264.767)
  PASS  die_area_um2 5.8587e+06 (at most 6.075e+06)
  PASS  drop/VDD     0.31075 % (at most 1), 3.73 mV at _14636_ (95.41, 552.211)
  FAIL  all          80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)

3. Flat timing
==============

The flat run on the flow's parasitics found six budget misses, which the
pending list names under ``flat_timing_lane_budgets``: ``run_credit`` into
``u_lane0`` and ``u_lane1`` at 1.006 and 1.015 ns against 1.0 ns at the slow
corner, and ``u_lane0/scan_out[1]`` 26 ps early at the typical corner, each
in both modes. Those are the misses that R30 found on the same layout.

The run on sign-off's parasitics found no miss of any kind, and its make
step failed on that::

  0 crossing, untimed or parasitics misses, 0 budget misses
  no budget miss, so the row flat_timing_lane_budgets must be removed

Both runs read one pending list, so with these parasitics one of the two
steps fails whether the row is kept or removed. The figures of both runs
are in "Flat timing across the top and the four lanes", section 9.

.. table:: Worst figures of the two flat runs, mode func

   ======  ===========  ==========  =========  ==============  =============  =============
   Corner  Parasitics   Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   ======  ===========  ==========  =========  ==============  =============  =============
   slow    flow's       +0.023      +0.153     +0.978          +0.461         2
   slow    sign-off's   +0.071      +0.207     +1.088          +0.547         0
   typ     flow's       +1.021      +0.120     +3.002          +0.279         1
   typ     sign-off's   +1.050      +0.120     +3.005          +0.327         0
   fast    flow's       +1.608      +0.064     +3.888          +0.173         0
   fast    sign-off's   +1.619      +0.060     +3.798          +0.200         0
   ======  ===========  ==========  =========  ==============  =============  =============

4. Open
=======

- The failed step above. Both flat runs read one pending key. Since commit
  07f0a89 each parasitics source has its own key
  (``flat_timing_routed_lane_budgets`` and
  ``flat_timing_signoff_lane_budgets``), and only the first is listed. The
  script, run again on R32's twelve sessions with the new keys, passed on
  both, and R33 repeated ``make signoff`` on that commit.
- The top's mutant check catches 24 of 30 against 26. The survivors are
  listed with their reasons in "Outcrop-PWU top-level testbench", section
  7.
- The top's cells fill 77.8% of its own rows after the placement repairs,
  against the floorplan check's ceiling of 70%. The row is in the pending
  list.
- The ECO report of the top reads -0.537 ns at the slow corner, because the
  ECO times against the layout's bounds of the lane budgets. Its setup
  repair changed no cell. Without those bounds the final report reads
  +0.097 ns.
- Not run: a sign-off with ``--release``, which allows nothing open, and
  the seeded-fault targets of the project's checks, which ``make signoff``
  does not run.
