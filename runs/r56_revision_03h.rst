.. ----------------------------------------------------------------------------
.. r56_revision_03h.rst    revision 03h and the mended W16 top
.. ----------------------------------------------------------------------------

=================================================
R56 Revision 03h and the mended W16 top
=================================================

1. Fault
========

In revisions 01h and 02h the core reset cleared both ``pclk`` stages of the
core-in-reset flag at once, and ``pclk`` registers took the flag as data
through cones of different depth: the decode, the waiting-read branch and
the configuration start. An assertion shortly before a ``pclk`` edge could
leave ``read_busy`` cleared while ``apb_pready`` was not set, and nothing
set it again, so the transfer hung until an APB reset. The same cause stood
in three more places: the core reset cleared ``read_hold`` while ``pclk``
could be loading it into ``apb_prdata`` (a mixed value without
``apb_pslverr``), a configuration start split ``cfg_request``, ``cfg_data``
and ``cfg_dirty``, and the APB reset cleared ``cfg_data`` while ``clk``
could be loading it. A zero-delay run of the RTL cannot show any of these,
and sign-off's crossing check does not judge reset-domain crossings, so the
locked bench and every sign-off passed.

2. Mend and test
================

``eco/rtl_03h.patch`` (commit 2d3cff2) gives the flag's second stage no
reset, so it takes the assertion at the first ``pclk`` edge after it and
every register reads one value, and gives ``read_hold`` and ``cfg_data`` no
reset, so neither reset changes them while the other domain takes them.
``ID`` reads 03h. The release is unchanged. The specification, section 13,
gives the cases.

``make reset-crossing`` runs ``pwu_apb_regs`` as a netlist of generic cells
in which each flip-flop takes D through a delay of its own (0.004 to 0.984
ns, 16 seeds) and sweeps the resets in 50 ps steps across a core-side read
(A), a configuration start (B) and a configuration load (C). The totals:

.. code-block:: text

   revision 02h (make reset-crossing-broken)
   EDGES A before 6052 first 6403 second 25880 third 476 fourth 0 later 0
   TOTAL A hang 245
   TOTAL A mixed 471
   TOTAL B staged 58
   TOTAL C staged 105
   TOTAL findings 879
   BENCH FAIL

   revision 03h (make reset-crossing), and the W16 tree's RTL
   EDGES A before 6050 first 6404 second 6402 third 19707 fourth 493 later 0
   TOTAL findings 0
   BENCH PASS

On revision 03h a failed read completes at the third ``pclk`` edge after
the assertion, and at the fourth (493 trials) when the assertion falls
inside the flag register's input delay.

The proofs of the surviving mutants were run on revision 03h's RTL in the
W16 tree (``make w16-formal``, 423 s on 3 jobs). Every proof and cover
passed, the east-credit proof of mutant 17 among them, which R54 left
undecided at its 900 s time-out, except mutant 7's (``u_read_request_sync``'s second stage without reset), which failed at
frame 19: a core reset pulse released at the first ``clk`` edge after it
lets the mutant reload ``read_hold``, which revision 03h no longer clears,
with the value after the reset, and a read whose acknowledge was already in
``pclk`` returns it without ``apb_pslverr``. Scenario D was added to the
test for that case, short core reset pulses (released on the second to
fourth ``clk`` edge) across a read, with the counters cleared by the reset:

.. code-block:: text

   revision 02h, all scenarios
   TOTAL D hang 244, mixed 153, stale 327
   TOTAL findings 1603
   BENCH FAIL

   mutant 7 on revision 03h (make reset-crossing-mutant)
   TOTAL D stale 5425
   TOTAL findings 5425
   BENCH FAIL

   revision 03h, and its RTL at RUN_WIDTH 16
   TOTAL findings 0
   BENCH PASS

The locked bench with ``eco/bench_03h.patch`` passed its 13 runs on revision 03h's RTL (``make
eco-sim-03h``). The model has no metastability, no clock or gate delays,
and covers the register file alone (``tests/reset_crossing/README.rst``).

3. Revision 03h in metal
========================

``eco/revision_03h.list`` re-drives 36 pins of revision 02h's routed top:
the reset pins of the flag's second stage, ``cfg_data[1:0]`` and
``read_hold[31:0]`` to the high ties of ``spare_apb_0`` (7),
``spare_west_0`` (19) and ``spare_west_1`` (9), and ``apb_prdata[8]``'s D
back to the base's next-state net for ID bit 8. The change stage's report:

.. code-block:: text

   spares_used                  0
   nets_tapped                  1
   pins_redriven                36
   nets_new                     0
   nets_touched                 26
   router_violations            0
   antenna_violations           0

The longest rerouted net is ``spare_west_0_high`` at 390.3 um. ``make
mask-changes-03h`` against revision 02h: 7 masks, Metal1 to Metal4 and
Via1 to Via3. ``make equiv-03h``: the synthesis of the 03h RTL and the
changed routed netlist both prove equal to it, and revision 02h's routed
netlist fails against it with the ``read_hold`` clears as its suspects.
Sign-off with ``--record``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        8 of 8 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN pwu_top_03h (not signed off): 30 passed; open: mutants

Setup +0.133 ns and hold +0.040 ns, power 227.45 mW, as revision 02h. The
mutant draw caught 25 of 30 (survivors 2, 7, 12, 17, 30) and 19 of 20 in
the control draw (92), the base top's survivors at the same places; it is
listed as for the other tops. The scan flush (23 chains), the reset X-check
(``ID`` reads 0x5057_0308), the gate-level runs of the changed netlist, the
views and their read-back passed. The flat run of the top with four lanes
had no miss in any of its six sessions:

.. table:: Flat run of revision 03h

   ==================  ==========  =========  =============  ============
   Parasitics          Setup (ns)  Hold (ns)  Budget misses  Other misses
   ==================  ==========  =========  =============  ============
   flow's              +0.126      +0.046     0              0
   sign-off's          +0.133      +0.040     0              0
   ==================  ==========  =========  =============  ============

4. W16 top
==========

The W16 tree applies the same patches, and its top was laid out again from
synthesis. The lane's netlist came out byte for byte the same, so its
layout stages did not run again. Three runs of the top:

.. table:: W16 top after the placement repairs

   ===================================  ==========  =========  ========  ==========  ===============
   Run                                  Own rows    West       East      Ties        Farthest spare
   ===================================  ==========  =========  ========  ==========  ===============
   R53, before revision 03h             69.96%      68.8%      69.99%    n/a         149.8 um
   03h, one tie a cell                  70.02%      69.0%      69.7%     165         n/a
   03h, ties shared in 50 um squares    69.96%      68.9%      69.7%     135         n/a
   03h, spares planned 8 um inside      69.97%      68.9%      69.9%     135         147.2 um
   ===================================  ==========  =========  ========  ==========  ===============

The 35 registers without reset took a tie cell each (255 um2), which put
the own rows over 70%. With ties shared by standard cells in one 50 um
square (``tie_cell_span``, W16 only) the count fell back. The spare check
on the mended top then found two registers 5.1 and 5.5 um past their
planned group sites and over the 150 um reach, at 150.1 and 150.5 um (``u_strip_buf3.write_address[5]``,
``u_pose_intake.ready_coef[156]``), so the W16 groups are planned 8 um
inside the reach instead of 5. The last run's flow slack is +0.178 ns setup
and +0.062 ns hold, with no router or antenna violation. Its floorplan
check, spares and broken run, lane insertion, routed equivalence, scan
flush, X-check (``ID`` 0x5057_0310), gate-level runs, views and read-back
and the reset crossing test passed, and the flat run on the flow's
parasitics gave +0.179 ns and +0.062 ns with no miss. The W16 lane's
sign-off passed again with its recorded figures (SIGNOFF PASS, 30 passed).

The top's sign-off ran with ``--record``, since its layout is new:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN pwu_top_w16 (not signed off): 29 passed; open: mutants

.. table:: W16 top before and after revision 03h

   ======================================  ===================  ===================
   Figure                                  R53, R54             R56
   ======================================  ===================  ===================
   setup / hold at sign-off (ns)           +0.171 / +0.047      +0.163 / +0.056
   flat run, sign-off RC (ns)              +0.171 / +0.047      +0.163 / +0.056
   flat run, flow RC (ns)                  not kept             +0.179 / +0.062
   worst flow optimism at the top          +22 ps               +19 ps
   static IR drop, top                     0.525%               0.583%
   power with the lanes                    281.8 mW             281.81 mW
   synthesized cells of the top            9,993                10,015
   mutants, draw and control               25/30, 19/20         25/30, 19/20
   ======================================  ===================  ===================

The mutant draw's survivors are 2, 7, 12, 17 and 30 with control 92, the
base top's at the same places. The flat run had no budget miss and no
negative crossing slack in any session on either parasitics. The lane's
correlation still misses the 20 ps optimism bound at
``u_win_mem.capture_data[20]`` (+39 ps), as in R54, and the top's passes.

5. Not run
==========

The kit's extra DRC rules were not run on either top. No placement draws
were made on the new netlists. ``make w16-formal-mutants-broken`` (362 s)
saw eight of its nine seeded faults fail their proofs on revision 03h's RTL
at W = 16. The window bound's seeded fault, a test at 62 that is the
highest at which a sample offset changes sides at W = 8, passed its proof
there, so that proof is not seen to fail at W = 16; its mutant (33 of
pwu_top's draw) is not in the W16 draw.
