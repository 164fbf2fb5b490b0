.. ----------------------------------------------------------------------------
.. README.rst    table of the runs that decided something
.. ----------------------------------------------------------------------------

=============
Run records
=============

1. Table of runs
================

Each run below has its record in this folder. Slack figures are at the slow
corner for setup and the fast corner for hold, with 5% OCV and 0.2 ns setup
uncertainty. Placement figures use ideal clocks and estimated wires, and
routed figures use extracted parasitics. Area is the die (lane, top) or the
standard cells (synthesis). A row for both levels gives the top's figures,
and those of R28, R31, R32, R33, R36, R37, R41, R42, R43, R45, R46, R48
and R49 are sign-off's. R24 is placed WNS on ideal
clocks, R26 ran on the scripts of its own record applied to commit 1152006
and was not adopted. R29's timing comes from a run of its global route
stage with the stop on overflow turned into a message, and its overflow is
the tracks over the reserve in the three final routes. R31 signed off the
development build of commit e13fcda, with the lane judged on the identical
lane GDS of commit c0c9979. R34 ran sign-off's mutant proofs alone, and R35
its DRC alone, with the kit's extra rules, on the GDS of R33. R37 ran
sign-off's timing groups alone on the layouts of the correlated model, and
R38 to R40 give the flow's final report of the top. R41 signed off the
development build of commit 9595afa with ``--record``. R43 ran sign-off's
timing groups alone on the layouts with the timer setting, R44 gives the
flow's final report of the top of release 1.4 before its release run, R45
recorded sign-off's figures on the same layouts, and R47 ran the top's DRC
alone with the kit's extra rules on the GDS of R46. Rows marked 02h are the
top of revision 02h, the metal-only change of release 1.5 on the base's
routed database. R48 gives its development runs, whose figures are
sign-off's whole run with ``--record``, R49 the release run of the lane, the
base top and the changed top (the row gives the base top's figures, and
the changed top's are in the record), and R50 the changed top's DRC alone
with the kit's extra rules. Rows marked w16 are the W16 derivative: R51 its
sources, cases and testbench runs, R52 its lane (L) and R53 its top (T) from
synthesis to sign-off with ``--record``, and R54 the project's own checks
on its routed levels with the flat run on sign-off's parasitics. R55 gives eight placement draws of the base top
through the placement repairs, with no timing. R56 is revision 03h, a
metal change of revision 02h signed off with ``--record`` and its own
checks, and the W16 top laid out again with revision 03h's RTL and signed
off with ``--record``, both on the development build of commit 7682170.
R57 is the release run of commit 7682170 from a clean checkout, all six
levels and every project step, and its row gives the base top's figures.
R58 is revision 04h, a metal change of revision 03h signed off with
``--record`` and its own checks, and the W16 top laid out again with
revision 04h's RTL and both W16 levels signed off with ``--record``, on the
development build of commits 9d328d8 to f13c51a, which change no layout
after 9d328d8; its DRC row is the kit's extra rules on the GDS of the 03h,
04h and W16 tops, each run alone. R59 is the release run of commit f35eb15
from a clean checkout, all seven levels and every project step, and its
row gives the base top's figures.

.. table:: Runs

   ===  =====  ====================  ========  ========  ======  ===========  ===  ==================  =======
   Run  Level  Stage reached         WNS (ns)  TNS (ns)  Hold    Overflow     DRC  Area                Commit
   ===  =====  ====================  ========  ========  ======  ===========  ===  ==================  =======
   R01  lane   synthesis, W = 16     -0.87     n/a       n/a     n/a          n/a  781,000 um2 cells   e10b2d2
   R02  both   synthesis, W = 8      n/a       n/a       n/a     n/a          n/a  447,172 um2 (lane)  5db6688
   R03  top    testbench, W = 8      n/a       n/a       n/a     n/a          n/a  n/a                 3f2fcb3
   FP   lane   placement             -0.035    -0.038    n/a     n/a          n/a  1.212 mm2           02017aa
   FP   top    placement             -0.151    -23.742   n/a     n/a          n/a  6.015 mm2           02017aa
   R11  lane   clock tree            +0.158    0         +0.098  n/a          n/a  1.212 mm2           afb7e96
   R12  lane   global route          +0.173    0         +0.099  57 to 0      n/a  1.212 mm2           afb7e96
   R13  lane   detailed route        +0.156    0         +0.089  0            0    1.212 mm2           afb7e96
   R14  lane   sign-off (whole)      +0.164    0         +0.084  0            0    1.212 mm2           2c3cdaa
   R21  top    global route, trials  n/a       n/a       n/a     41,561 to 0  n/a  6.015 to 6.322 mm2  06ddd71
   R22  top    detailed route, GDS   +0.228    0         +0.089  0            0    6.322 mm2           06ddd71
   R23  top    sign-off (whole)      +0.228    0         +0.089  0            0    6.322 mm2           36a3792
   R24  top    global route, 64%     -0.061    n/a       n/a     18,509       n/a  6.015 mm2           524b579
   R25  top    detailed route, 48%   +0.231    0         +0.073  0            0    6.130 mm2           05cc890
   R26  top    detailed route, 64%   +0.189    0         +0.103  0            0    6.015 mm2           1152006
   R27  both   detailed route, 42%   +0.226    0         +0.055  0            0    6.202 mm2           fa26cd9
   R28  both   sign-off (whole)      +0.293    0         +0.062  0            0    6.202 mm2           0ca8417
   R29  top    global route, 64%     -0.218    -1.239    +0.046  8, 8, 4      n/a  5.925 mm2           e33ff28
   R30  both   detailed route, 64%   +0.097    0         +0.059  0            0    5.859 mm2           e13fcda
   R31  both   sign-off (whole)      +0.191    0         +0.071  0            0    5.859 mm2           e13fcda
   R32  both   sign-off (whole)      +0.191    0         +0.071  0            0    5.859 mm2           cc600e2
   R33  both   sign-off (whole)      +0.191    0         +0.071  0            0    5.859 mm2           c99aaaf
   R34  top    mutant proofs         n/a       n/a       n/a     n/a          n/a  n/a                 322a0b0
   R35  top    DRC, extra rules      n/a       n/a       n/a     n/a          0    5.859 mm2           7885e1a
   R36  both   sign-off (whole)      +0.191    0         +0.071  0            0    5.859 mm2           e17ecf3
   R37  both   sign-off timing       +0.133    0         +0.092  0            n/a  5.859 mm2           7e85c34
   R38  top    detailed route, 64%   +0.115    0         +0.068  0            0    5.859 mm2           f5d8262
   R39  top    detailed route, 64%   +0.087    0         +0.056  0            0    5.859 mm2           990ba8d
   R40  top    detailed route, 64%   +0.082    0         +0.118  0            0    5.859 mm2           9595afa
   R41  both   sign-off (whole)      +0.118    0         +0.113  0            0    5.859 mm2           9595afa
   R42  both   sign-off (whole)      +0.118    0         +0.113  0            0    5.859 mm2           2df24f0
   R43  both   sign-off timing       +0.149    0         +0.102  0            n/a  5.859 mm2           d56794e
   R44  top    detailed route, 64%   +0.132    0         +0.045  0            0    5.733 mm2           0939930
   R45  both   sign-off (whole)      +0.134    0         +0.040  0            0    5.733 mm2           0939930
   R46  both   sign-off (whole)      +0.134    0         +0.040  0            0    5.733 mm2           b9aad10
   R47  top    DRC, extra rules      n/a       n/a       n/a     n/a          0    5.733 mm2           b9aad10
   R48  02h    change, sign-off      +0.133    0         +0.040  0            0    5.733 mm2           d46b2d6
   R49  all    sign-off (whole)      +0.134    0         +0.040  0            0    5.733 mm2           d46b2d6
   R50  02h    DRC, extra rules      n/a       n/a       n/a     n/a          0    5.733 mm2           d46b2d6
   R51  w16    testbench, W = 16     n/a       n/a       n/a     n/a          n/a  n/a                 ef5f262
   R52  w16 L  sign-off (whole)      +0.206    0         +0.090  0            0    1.357 mm2           ef5f262
   R53  w16 T  sign-off (whole)      +0.171    0         +0.047  0            0    6.571 mm2           ef5f262
   R54  w16    own checks, flat      +0.171    0         +0.047  n/a          n/a  6.571 mm2           a760bf6
   R55  top    placement draws       n/a       n/a       n/a     n/a          n/a  5.733 mm2           c9da3a6
   R56  03h    sign-off (whole)      +0.133    0         +0.040  0            0    5.733 mm2           7682170
   R56  w16 T  sign-off (whole)      +0.163    0         +0.056  0            0    6.571 mm2           7682170
   R57  all    release run           +0.134    0         +0.040  0            0    5.733 mm2           7682170
   R58  04h    sign-off (whole)      +0.133    0         +0.040  0            0    5.733 mm2           9d328d8
   R58  w16 T  sign-off (whole)      +0.176    0         +0.050  0            0    6.571 mm2           9d328d8
   R58  tops   DRC, extra rules      n/a       n/a       n/a     n/a          0    5.733, 6.571 mm2    9d328d8
   R59  all    release run           +0.134    0         +0.040  0            0    5.733 mm2           f35eb15
   ===  =====  ====================  ========  ========  ======  ===========  ===  ==================  =======

2. Records of the project's own checks
======================================

The project's own checks have records of their own: ``floorplan.rst``
(floorplan derivation and check), ``scan_flush.rst`` (every chain at both
levels), ``reset_xcheck.rst`` (four-state reset), ``flat_timing.rst`` (the
top with the four lanes and the lane budgets), ``serializer_drain.rst``
(plane time against serializer pace), ``eco_stage.rst`` (the post-route ECO
stage), ``handoff_views.rst`` (the hand-off views and their read-back) and
``formal_pose_commit.rst`` (the proof of the pose commit at plane start and
of the coefficient beats). Each has a section on R32. The record "Proofs of
the surviving mutants", made after R33, holds the equivalence proofs of four
mutants that sign-off's mutant check leaves undecided.
``signoff.csv`` holds the figures that sign-off recorded for each level in
R45, which R46 matched at both levels, and those of revision 02h's top,
recorded in R48. ``pwu_lane_placed.png``,
``pwu_top_placed.png``, ``pwu_lane_routed.png`` and ``pwu_top_routed.png``
are pictures of the layouts of R45 and R46, which are the same (made by
``make layout``, ``make runs/pwu_lane_routed.png`` and ``make
runs/pwu_top_routed.png``). The routed pictures ring each spare group.
``pwu_lane_w16_routed.png`` and ``pwu_top_w16_routed.png`` are the routed
levels of the W16 derivative of R52 and R58 (the top laid out with
revision 04h's RTL), made by ``make runs/pwu_lane_w16_routed.png`` and
``make runs/pwu_top_w16_routed.png``, and ``pwu_top_03h_routed.png`` is
revision 03h's top of R56 (``make runs/pwu_top_03h_routed.png``), with the
three spare groups whose ties it takes ringed. ``pwu_top_04h_routed.png``
is revision 04h's top of R58 with its two spare groups ringed, and the W16
top's picture is now that of R58. ``signoff.csv`` also holds the figures
of revisions 03h (R56) and 04h (R58) and of the W16 levels (R58).

Each of the project's own checks was seen to fail once on a bad input: the
floorplan check on a crowded floorplan and on a turned SRAM, the scan flush
on three broken chains, the reset check on a removed reset, the flat timing
run on its budget misses before they were listed, on iterated copies whose
nets the lane SPEF names otherwise and on a table with an untimed pin,
the reset crossing test on revision 02h's register file (879 findings,
R56) and on revision 03h's in its scenarios E to K (40,737 findings, R58),
``check_slack.py`` on a final report with -0.100 ns of setup slack,
``check_route.py`` on a report with one router violation,
``check_ir_split.py`` when given two lane reports and no top report, the
views check on broken copies of the views (``make views-check-broken``), the
reset runs on the routed netlists on a seeded fault (``make
gatesim-final-broken``), the proof on two seeded faults (``make
formal-broken``), the mutant proofs and the proofs of their assumptions on
seeded copies (``make formal-mutants-broken``), the ECO stage on a
trial that left router violations over placed obstructions, the correlation
check on a lane SPEF with the former resistance factor of 1.17 (``make
correlation-broken``, R37), the repair count on the release 1.2 layout at
77.8% (R38), the scan enable timing with a 9 ns shift clock (``make
scan-enable-top-broken``, R38), the lane clock delays on a lane insertion
of -5 ns (R39). For revision 02h: the mask count on the changed top without
its lanes' layout and with Metal5 not allowed to change (``make
mask-changes-broken``), the equivalence step on the base netlist (``make
equiv-02h``), the patched testbench on the base RTL and netlist (``make
eco-sim-base``, ``make eco-gatesim-base``) and on four broken copies of the
patched RTL (``make eco-sim-broken``), and the drain table without the stall
figure (``make eco-drain-broken``), all in R48 and R49. The table of the
placement draws failed on a placed DEF cut in half (``make
placement-draws-broken``, R55).
