.. ----------------------------------------------------------------------------
.. design_review.rst    Outcrop-PWU design review findings and their coverage
.. ----------------------------------------------------------------------------

=====================================
Outcrop-PWU design review
=====================================

1. Review
=========

The plan was reviewed by reading only, by reviewers who had no part in it.
They worked concrete cases through it and reported each fault that they
could show, with its failing case. Findings DR-1 to DR-13 come from the
design review of the architecture plan, DR-14 to DR-18 from a second
review of the plan, DR-19 to DR-22 from the review of release 1.1's
coefficient beats (section 4.3), and DR-23 to DR-27 from the review of the
plan's sections on spare cells and the metal-only change, that is, of the
spare cells of release 1.4 and of the change that makes release 1.5.
DR-28 to DR-31 come from the review of the plan's section on the W16
derivative of release 1.6 (section 12), read against the locked testbench
and the design of release 1.5. Every finding held, and every fix is part of
the specification. The fix of DR-25 is built in release 1.5, and those of
DR-28 to DR-31 in the derivative.

2. Findings
===========

The findings are listed below. Sections are those of the specification, and
the last column names the testbench run or the layout check that covers the
finding.

.. table:: Review findings

   =====  ========  ==========================================  ==========================================  ==========================
   ID     Severity  Failing case                                Fix as built                                Covered by
   =====  ========  ==========================================  ==========================================  ==========================
   DR-1   high      A plane started once every lane had issued  Two banks of per-plane values in each       ``workload``
                    its last run, and the broadcast overwrote   lane, written by ``coef_parity``. Every
                    the lane's only copy of the coefficients    run carries its plane's parity and reads
                    and slot base. About 14 runs of row 799     that bank at each stage (section 4.3).
                    were still in the pipeline and used the
                    next plane's values.
   DR-2   high      A core reset after three pose words, or an  ``pose_last`` marks h7, and an update of    ``core_reset``,
                    update abandoned after five, left the       any other length is dropped and counted in  ``source_faults``,
                    intake counting the tracker's remaining     ``POSE_ERRORS`` (section 5.2). The reset    ``pose_replace``
                    words as a new update, so every later pose  rule of the first fix was removed by
                    was misaligned.                             DR-16.
   DR-3   high      With a 24-row displacement, runs near the   A row outside 0 to 799 never enables a      ``envelope``,
                    top and bottom of a plane read rows         read, and global row s is written only      ``out_of_envelope``
                    outside 0 to 799. Their slots alias rows    after every lane has retired row s - 39.
                    that the distributor may be writing for     The window wrapper asserts the rule in
                    the next plane, so a read and a write met   every cycle (sections 3.5 and 3.6).
                    on one SRAM address in one cycle.
   DR-4   high      A row limit sent as a 6-bit slot count      Plane-relative row counts from 0 to 800     ``workload``,
                    wraps, because written and needed rows      with a plane parity bit on the row          ``late_source``
                    differ by -27 to +37 across a plane         interface (sections 3.6 and 4.2).
                    boundary. Rows 794 to 799 then stalled for
                    good, or row 0 read unwritten slots at
                    start-up.
   DR-5   high      At 62% a 3,050 x 420 um lane leaves 20.6    Strip SRAMs upright at R90 and R270 and an  floorplan check, R30, R32
                    um2 a cell for 27,000 cells, against about  east region of 340 um. The floorplan is
                    22.3 um2 for a lane with 20% scan flops,    re-derived from the trial synthesis with
                    while the east region was under 20% used.   scan (section 8). As built at W = 8 and
                                                                64% (R30, R32) the die is 5.86 mm2.
   DR-6   medium    With the pending and ready buffers used as  The newest complete update replaces an      ``pose_replace``
                    a queue, a tracker slightly faster than     unused ready one, counted in
                    the planes filled both, and every later     ``POSE_REPLACED`` (section 5.2).
                    plane used a pose about one plane (16,000
                    cycles) old.
   DR-7   medium    A strip pair refills only after its last    No change to the design. Each serializer    ``backpressure``,
                    strip has drained. A serializer that takes  must take a strip within 25 x 320 / W       serializer drain run
                    a word every other cycle stretches a plane  cycles less about 40, a requirement on the
                    beyond the 16,160 cycles that the           chip given with its formula in the
                    throughput goal allows at W = 16.           integration notes (section 5.4).
   DR-8   medium    The run credit came from the east region    Every lane pin sits on the edge that faces  pin sides by the floorplan
                    to a west-edge pin, and retired rows and    its partner, and round trips run inside     check, flat timing run
                    status made in the lane's east part were    the lane in counted register stages
                    needed in the west region. Each became a    (sections 4.2 and 4.3).
                    top net of over 3 mm in the 30 um
                    channels.
   DR-9   medium    An APB reset, or a write of the fill        Configuration is staged in the ``clk``      ``registers``,
                    value, changed the lanes' ``cfg_`` inputs   domain ahead of use and copied at each      ``apb_reset``,
                    during a plane and asynchronously to        plane start, and the fill value travels in  ``core_reset``
                    ``clk``.                                    the lane's bank (sections 5.1 and 4.3, as
                                                                revised by DR-15 and DR-17).
   DR-10  medium    During a core reset APB still accepted      A synchronized core-in-reset flag.          ``core_reset``,
                    reads of core-side counters, and the        Core-side accesses complete in their first  ``apb_reset``,
                    request and acknowledge crossing could      access cycle with ``apb_pslverr`` and read  ``boundary_reset``
                    hold ``apb_pready`` low for good.           0, and one caught by the reset completes
                                                                within three ``pclk`` cycles (section
                                                                2.1).
   DR-11  medium    Sign-off's utilization counts macros, and   Utilization is standard-cell area over      floorplan check on the
                    at the top the lanes, so 62% of standard    free area, measured by the project's        placed lane and top
                    cells reads about 73% in a lane and 85% at  script, with sign-off's figure reported
                    the top. Holding sign-off's figure to 62%   beside it (section 8).
                    would need a 7.9 mm2 die.
   DR-12  medium    The two-port SRAM's clock-to-output is      The read register sits at the DOUT pins     R11, R13 and the lane's
                    5.26 to 5.57 ns at the slow corner. With    and the SRAM clock pins are clocked early   sign-off timing
                    5% OCV, setup and 0.2 ns uncertainty about  (about 0.5 ns in R32), with the read
                    0.3 ns remains for the wire to the read     register one buffer late (section 8).
                    register.
   DR-13  low       The first strip word of a plane leaves      The end event is the last of the four       ``latency``
                    only after a strip fills, so the 32-cycle   quarters' first strip writes of the plane,
                    latency could not be seen at the ports.     captured in ``LATENCY``, and the table has
                    The latency table had no cycle for the run  a run issue row (sections 6 and 7).
                    issue decision.
   DR-14  high      A pose outside the envelope read window     No read of rows outside y - 25 to y + 26    ``out_of_envelope``
                    slots that were stale or being written.     or of columns outside the lane's 512. Such
                    With a 30-row shift output row 100 samples  samples take the fill value and add to the
                    row 130, whose slot may hold row 66 or be   clamp count (section 3.4, rules 2 and 3).
                    written in that cycle, and a column shift
                    above 96 wrapped the word address.
   DR-15  high      A configuration handshake at plane start,   Configuration is staged ahead of time,      ``latency``,
                    two ``pclk`` synchronizer stages and a      copied in one cycle at plane start, and     ``apb_reset``,
                    return, cost 5 to 9 cycles and broke the    the staged enable decides whether a plane   ``registers``
                    latency bound. A held APB reset or a        may start (section 5.1).
                    stopped ``pclk`` blocked planes, and a
                    copied enable of 0 was never replaced.
   DR-16  medium    The rule that dropped words up to the next  The rule is deleted. The length check       ``core_reset``
                    ``pose_last`` after a core reset discarded  alone restores alignment after a cut
                    the first complete update after every       update (section 5.2).
                    reset, so a tracker that waits for a plane
                    start could wait for ever.
   DR-17  medium    The last runs of a plane used the next      ``cfg_fill`` is written into the lane's     ``registers``; with one
                    plane's fill value, because the fill came   bank with ``coef_valid`` (section 4.3).     fill register for both
                    on ``cfg_`` inputs outside the per-plane                                                banks it fails at plane 0,
                    banks.                                                                                  strip 31, word 245
   DR-18  low       The latency table had no row for the runs   A word-assembly row. The total is 31        ``latency``
                    that fill the first 32-bit strip word. W =  cycles at W = 8 and 10, with 1 in reserve,
                    16 needs two runs a word, and W = 8 and 10  and 29 at W = 16 (section 7).
                    need four.
   DR-19  medium    Beats 1 to 3 can come with no run in        The banks and the h7 issue copy are         ``late_source`` (plane 0
                    flight, as in plane 0 after a reset with a  clocked by ``clk`` with a write enable,     issues 3,000 cycles
                    late source. Banks behind the pipeline's    never by the pipeline gate (section 4.3).   after its beats, from
                    clock gate would keep h0 to h5 unwritten                                                X banks)
                    and the whole plane would be wrong.
   DR-20  medium    The read cycle of h0 to h5 was given two    One table of the first run's reads from     ``workload`` and
                    ways, and h6's second read at the products  beat 0 (cycles 2, 13, 14) and the rule      ``latency`` (a new pose
                    stage was not listed. Read early, a stale   that no word of a bank is read before its   every plane); the
                    h5 shifts a plane by rows with no flag.     beat's edge; only h7 has a single copy.     top's beats proved
                                                                                                            (``formal``)
   DR-21  low       The return from scan named only the core    Both resets asserted with ``scan_mode`` =   reset X-check from X
                    reset, so a scrambled ``CTRL`` could start  0 before functional use (interface          at both levels
                    planes with no software write.              description, section 8).
   DR-22  medium    The reason for the change did not hold at   The change serves the 64% outline, and      placement and global
                    the built 42% top, which routed the 256     section 8 and the floorplan check are       route of the top at
                    wires. The change paid off only at a        re-derived for it.                          64% (R29), routed at
                    narrower west region.                                                                   64% (R30)
   DR-23  high      Spare scan flops with clock, scan enable    Spare flops are built like every            floorplan check and
                    and scan input tied stop the scan stitch    register: clocked from the domain's port,   scan flush on the
                    at a tie cell, or, added after the stitch,  reset from the nearest register's reset     routed levels with
                    fail the floorplan check's count of flops   net, D tied low, and stitched into the      the spares (R46);
                    on no chain and the scan flush's chain      nearest chain of their domain. A change     the changed top's
                    count at both levels.                       rewires D and Q only (section 8.3).         flush in release 1.5
   DR-24  medium    The clock clusters and planned reset trees  As DR-23: the spare flops take their        sign-off's fanout and
                    hold up to 8 loads a leaf, and a later      domain's clock and reset when the level is  crossings checks of
                    change may add no buffer, so a ninth load   built, so the trees are built with them.    both levels (R46);
                    on the nearest leaf fails. In the APB       The APB corner has a group on ``pclk``.     the changed top's
                    corner the nearest leaf may be ``pclk`` or                                              sign-off in release
                    a gated clock, an unlisted crossing.                                                    1.5
   DR-25  medium    Both strip SRAMs of a quarter are full at   ``STATUS[4]``, ``stalled``, of revision     ``stalled`` checks of the
                    once only about 22 cycles after the last    02h, set when a quarter holds back a run    patched testbench, the
                    run of the second strip issues, so such a   credit owed to its lane for lack of strip   serializer drain run's
                    flag needs waits of over 25 cycles a        space and cleared only by the core reset.   stalled column (R49)
                    strip, while waits of 10 to 25 already      The integration notes say what the bit
                    take a plane to 32,320 to 32,800 cycles.    does and does not show.
   DR-26  medium    A group with its own ties takes about 336   Groups counted from the reach, one tie      spare report, floorplan
                    um2. 1% of the top's cells buys 7 groups    cell of each value a group, and the other   check and repair count
                    and leaves strip writers up to 290 um from  nets' repairs planned at their cause        of the release run
                    one. 14 groups for a 150 um reach raise     (sections 8.2 and 8.3).                     (R46)
                    the top's rows from 69.9% to 71.2%, over
                    the 70% ceiling.
   DR-27  medium    Synthesis of the patched RTL rebuilds the   A gate-level change list written by hand    equivalence of the changed
                    read data cones (ID bits 8 and 9, STATUS    against the base netlist, applied by a      netlist with the patched
                    bit 4's shared zero term) with nets that    script that finds every object by query     RTL in sign-off's
                    the base lacks, so its gates cannot be      on the routed base database, and proved     ``equiv`` and ``rtl`` and
                    mapped one for one onto the base netlist.   equal to the patched RTL.                   in ``make equiv-02h``
                                                                                                            (R48, R49)
   DR-28  high      The locked bench's ``boundary_reset`` run   The derivative's bench patch, applied       ``boundary_reset`` at
                    holds quarter 3 and then requires the next  after ``eco/bench.patch``, gives the floor  W = 16 (first words
                    plane's first strip word at least 2,000     as 2 x 25 x 320 / W cycles, 2,000 at W = 8  1,282 to 1,283 cycles
                    cycles after the release, two strips of     and 1,000 at W = 16, and changes nothing    after the release),
                    1,000 runs at W = 8. At W = 16 the two      else (section 12.1).                        ``w16-bench-w8``,
                    strips take 1,000 cycles, and a correct                                                 ``w16-floor-locked``
                    design sends the word well before 2,000                                                 (R51)
                    cycles, so the run fails at both levels
                    for planes 0, 1 and 3.
   DR-29  medium    The drain check fixed its needed pace at    The needed pace is derived from W as 250    ``w16-drain`` (R51),
                    25/96 and went from 1/1 straight to 1/2.    words in 25 x 320 / W - 40 cycles, 25/96    its table in the
                    At W = 16 a plane at 25/96 takes about      at W = 8 and 25/46 at W = 16, and the       integration notes
                    32,000 cycles and the check fails, while    paces bracket it and the points where       (section 16.3)
                    1/2 already loses plane time, so the table  plane time is lost and ``STATUS.stalled``
                    could show neither where plane time starts  sets (section 12.4).
                    to be lost nor where ``STATUS.stalled``
                    first sets.
   DR-30  medium    The locked case generator reads the run     The generator runs in a copied tree with    ``w16-cases-check``,
                    width from the package two folders above    the W = 16 package, and its output is       a fresh run compared
                    it and writes only into its own folder.     committed in ``tests/cases_w16`` with the   byte for byte (R51)
                    Run in place it rewrites the W = 8 cases,   command that writes it (section 12.1).
                    and run in a build copy it leaves the
                    W = 16 cases outside the repository.
   DR-31  low       The envelope run's source pauses of about   A cover count outside the locked testbench  ``w16-retire-wait``
                    480 to 500 cycles were set at W = 8 to      counts the cycles in which the source       (R51)
                    drive the window ring to the distributor's  intake holds a beat while the distributor
                    39-row limit, where DR-3's read and write   withholds the row's write because some
                    come closest. At W = 16 the source moves    lane has not retired the row 39 rows
                    in step with the lanes, so no run may       earlier. At least one run must give a
                    reach the limit and DR-3's case would go    non-zero count.
                    untested.
   =====  ========  ==========================================  ==========================================  ==========================

The floorplan check is ``scripts/check_floorplan.py``. Its results on the
placed levels, the placed timing and the later routed and flat timing runs
are recorded in ``runs/``. Run names in code type are runs of the top-level
testbench, except those that begin with ``w16-``, which are make targets of
the derivative.

3. Coverage
===========

The runs named above are recorded in ``runs/`` (R03 for the testbench,
R11 to R14 for the lane's layout, R21 to R30 for the top's, R28 and R32 for
the release runs of both, R51 for the derivative's sources, cases and
bench, and the scan, reset, flat timing, serializer drain and proof
records). These gaps are known:

* DR-5 is now met at 64% of the top's own rows. With the coefficients in
  four beats the top placed at 64% (R29) and routed with no overflow (R30),
  and the release run R32 built it with a die of 5,858,727 um2 against the
  goal of 6,075,000 um2. Release 1.0 had been built at 42% (R27, R28). The
  floorplan check still lists one miss, the top's rows at 77.8% after the
  placement repairs against its ceiling of 70% (R32).
* DR-7 has no fix in the design. The serializer drain run shows full rate
  down to 984 cycles a strip at W = 8 (duty 0.254, 32,004 cycles a plane in
  R32), and slower serializers stretch the planes.
* DR-8: in R32 the flat timing runs find no lane-crossing path with negative
  slack. On sign-off's parasitics the worst crossing slack is +1.088 ns for
  setup and +0.200 ns for hold, and no budget is missed. On the flow's
  parasitics six budget misses of 6 to 26 ps remain (``run_credit`` into
  ``u_lane0`` and ``u_lane1`` at the slow corner, ``u_lane0/scan_out`` at
  the typical corner, each in both modes), and the pending list names them.
* DR-12: the SRAMs are clocked about 0.5 ns early rather than about 1 ns,
  because the lane's tree is only 1.6 ns deep. In R32 their clock pins lead
  the registers' mean by 0.49 to 0.50 ns at the slow corner
  (``build/lane/reports/final_clocks.rpt``). The read register is clocked
  one buffer late instead, 0.15 ns after the mean, and the read path has
  +0.329 ns at sign-off. The lane's worst setup path at sign-off is now
  another one (+0.272 ns, ``lane_position[0]`` to
  ``u_win_addr.address_fill[0]``).
* DR-22 is covered by the placement of the top at 64% with the beats (R29),
  where a cut across the west region carries 306 wires on average against
  395 usable tracks, and by its routing at 64% (R30).
* For DR-6, a plane start and a pose commit in the same cycle cannot be
  placed from the ports. The rule of section 5.2 is proved on the pose
  intake and the plane sequencer instead ("Proof of the pose commit, plane
  start and coefficient beats"), and R32 proved it again.
* For DR-15, no run holds the APB reset across a plane start or stops
  ``pclk``. The ``apb_reset`` run covers an APB reset within one plane.
* The window wrapper's assertion for DR-3 and DR-14 is checked in simulation
  only.
* DR-31 cannot be shown by line and branch coverage. The distributor's grant
  is a registered AND of four per-lane comparisons, which toggle at row
  starts in every run whether or not a beat is actually held. The wait is
  therefore counted by a probe of its own outside the locked testbench
  (``make w16-retire-wait``), which needs a non-zero count in at least one
  run, and a broken copy with the condition removed must fail.
