.. ----------------------------------------------------------------------------
.. formal_mutants.rst    equivalence proofs of the surviving mutants
.. ----------------------------------------------------------------------------

=================================
Proofs of the surviving mutants
=================================

1. Mutants and units
====================

Sign-off's mutant check replaces a mutant when its own proof shows that no
output changes, and it gives that proof about 20 s of CPU time on the whole
top. Seven mutants of the top's draw survive it, and no stimulus at the
ports can show them ("Outcrop-PWU top-level testbench", section 7). Re-run
by hand from the command lines that the check writes, with 1,800 s of CPU
time each, sign-off's proofs left mutants 2, 7, 17, 29, 33 and 92 undecided,
and gave mutant 12 a counterexample at frame 1 from the zero state after
99 s.

Four of the seven are proved here, each on the smallest unit of the RTL
that holds it and whose outputs it leaves unchanged. The table below gives
them with sign-off's numbers.

.. table:: Mutants proved

   ===  ========================  ======================================  ==================  ====================================
   No.  Place                     Change                                  Unit                Smaller unit
   ===  ========================  ======================================  ==================  ====================================
   7    ``pwu_sync.sv:18``        ``sync`` of ``u_apb_regs.``             ``pwu_apb_regs``    ``pwu_sync``, whose output ``q`` is
                                  ``u_read_request_sync`` loses its                           the changed flop
                                  reset
   17   ``pwu_lane_out.sv:24``    ``credit_east`` of ``u_lane0.u_out``    ``pwu_lane``        ``pwu_lane_out``, whose output is
                                  loses its reset                                             the changed flop
   33   ``pwu_win_addr.sv:55``    saturation test of ``limit()`` at 111   ``pwu_win_addr``    none
                                  instead of 127 (bit 4 inverted), for
                                  ``window_col_low`` of ``u_lane2``
   92   ``pwu_plane_seq.sv:64``   ``plane_started`` stuck at 1            ``pwu_plane_seq``   ``pwu_plane_seq``, whose output is
                                                                          with                the changed register
                                                                          ``pwu_row_dist``
   ===  ========================  ======================================  ==================  ====================================

A flop that loses its reset keeps its clock and its data input, and loads
the input at every ``clk`` edge, in reset or not. Mutants 7 and 17 therefore
differ from the RTL only between an asynchronous assertion of the reset and
the next ``clk`` edge, where the original flop is already 0 and the mutant
still holds its old value. In both units the flop's only reader is a flop
reset by the same net, and the changed flop's input is 0 during the reset,
so the difference ends at the first ``clk`` edge after the assertion. That
edge must come before the release, which section 3 proves.

Mutant 33 gives ``window_col_low`` the value 127 wherever the original gives
112 to 127. The bound is only compared with sample offsets, which are 7-bit
signed values from -64 to 63, so every offset lies below either bound.

``plane_started`` is read only by the row distributor, where it is ORed
with the AND of every lane's captured ``coef_ready``. It is 0 only from a
reset to the first plane start, and every captured ``coef_ready`` is 1 in
those steps (section 3). The two units have no module of their own below
``pwu_top``, so the proof joins them as the top wires them
(``plane_start_pair.sv``), as the pose commit proof joins the pose intake
and the plane sequencer.

2. Model
========

Each proof is a SymbiYosys v0.68 run in prove mode with ``multiclock on``.
Yosys 0.69 reads the unit and a copy of it with the mutant in place through
``read_slang``, without the RTL's assertions as sign-off does, and ``miter
-equiv`` joins the two. Every input is shared by both copies and free in
every step, apart from the assumptions of section 3, and every output is
compared in every step, valid or not. The harness is flattened, and ABC's
``pdr`` runs without its anytime schedule (section 7).

In the multiclock model each step is a point in time. A flop takes its new
value in the step in which its clock rises, from its input in the step
before. An asynchronous reset clears the flop in the step in which it is
asserted and holds it through the step of its release, so a release in the
step of a clock edge counts as a release after that edge. The clocks are
free inputs, and any clock can stop for any number of steps, across a reset
assertion as well.

Both copies start with every register at 0, every reset asserted and every
clock low in the first step, so that no edge falls there. The lane's four
window SRAMs are cut out with ``expose -evert``. Their pins become ports of
both copies, so both read the same SRAM outputs, and the miter compares the
SRAM inputs like the unit's outputs. The clock gates keep the project's cell
model.

The make include writes the mutant copies with sed from the RTL files and
checks how many lines of each copy changed. Each copy has a rule of its own
and is written again only when its RTL file changes. The table below lists
the copies.

.. table:: Mutant copies

   ==============================  ============================================================
   Copy                            Change against the RTL file
   ==============================  ============================================================
   ``pwu_sync_lost_reset.sv``      module renamed, ``sync`` removed from the reset process and
                                   loaded from ``meta`` in a process of its own on ``clk``
   ``pwu_apb_regs_mutant.sv``      module renamed, ``u_read_request_sync`` takes
                                   ``pwu_sync_lost_reset``, the other four synchronizers keep
                                   ``pwu_sync``
   ``pwu_lane_out_lost_reset.sv``  module renamed, ``credit_east`` removed from the reset
                                   process and loaded from ``run_credit`` in a process of its
                                   own on ``clk``
   ``pwu_lane_mutant.sv``          module renamed, ``u_out`` takes ``pwu_lane_out_lost_reset``
   ``pwu_win_addr_mutant.sv``      module renamed, ``window_col_low`` is 127 where its value
                                   exceeds ``((2 ** (BOUND - 1)) - 1) ^ 16`` (111), and
                                   ``limit()`` of it otherwise, the other seven bounds keep
                                   ``limit()``
   ``pwu_plane_seq.sv``            ``plane_started`` reset to 1, so with the reset asserted in
                                   the first step it is 1 in every step
   ==============================  ============================================================

The copy of the plane sequencer keeps its module name. Yosys reads the
original pair first and renames it, and then reads the pair again with the
copy.

The lane's proof holds a cut. ``credit_east`` is read only by
``credit_return``, so ``credit_return`` is cut in both copies with ``expose
-cut``. Its readers take one shared input, and both ``credit_return`` flops
become outputs of the miter. The proof then shows that the two flops are
equal in every step, so the shared input can always take their common value
and every run of the two lanes is a run of the model. With the rest of the
two lanes alike, ABC's ``scorr`` merges their registers before ``pdr`` runs,
which leaves ``pdr`` 19 registers. The same proof without the cut, with
``pdr`` alone, was run by hand at commit 97e0e29 and stopped undecided at
its 30-minute time-out, with ``pdr`` at frame 14. The divider's stage
arrays are read as memories, and ``memory_map`` turns them into registers
that start at 0 like the others. A first run without it, on the files
before commit 97e0e29, reached its 900 s time-out inside ``scorr``.

3. Assumptions
==============

The table below gives every assumption of the proofs and where it is
proved or held.

.. table:: Assumptions

   ====================  ===========================================  =======  ==============================
   Name                  Statement                                    Used by  Proved or held
   ====================  ===========================================  =======  ==============================
   release_after_edge    every low phase of ``rst_core_n`` holds a    7, 17    proved on ``pwu_top``
                         rising ``clk`` edge after the step of its
                         fall, at the latest in the step of its
                         release
   credit_in_reset       each lane's ``run_credit`` is 0 in every     17       proved on ``pwu_top``
                         step in which ``rst_core_n`` is low
   ready_until_start     every captured ``coef_ready`` is 1 from a    92       proved on ``pwu_top``, with
                         reset to the first clk edge that samples              the lanes' ``coef_ready`` as
                         ``coef_valid``                                        proved on ``pwu_lane_ctrl``
   scan_mode_low         ``scan_mode`` is 0                           top      held by the testbench in every
                                                                               run, a rule of the interface
                                                                               description, section 8
   ====================  ===========================================  =======  ==============================

The lane's ``rst_n`` and the register file's ``rst_core_n`` are both the
top's ``rst_core_n``, which is the core reset synchronizer's output ORed with
``scan_mode``. ``run_credit`` of lane k is ``lane_run_credit[k]``, driven by
strip writer k, which ``rst_core_n`` resets too. The first two
assumptions are therefore proved on ``pwu_top`` itself (``core_reset.sby``). Yosys reads the
lane alone and keeps it as an empty module with its ports, and ``cutpoint
-blackbox`` then cuts out the four lanes and the strip SRAMs, so their
outputs are free. The top's registers start at any value, and the nets that
a check needs are made ports of the top. One checker module
(``reset_release_check``) states the release rule as an assumption in the
mutant proofs and as an assertion on the top.

``ready_until_start`` is proved in two parts (``coef_ready.sby``). On
``pwu_lane_ctrl`` with every input free, ``coef_ready`` is 1 from a reset to
the first edge that samples ``coef_valid``. On ``pwu_top`` with the lanes cut
out, that rule is assumed for each lane's ``coef_ready`` pin, and the
capture registers, which reset to 1, then hold it as well. Both parts start
in a reset with every register at any value.

Each assumption is needed. Hand runs at commits 97e0e29 and f80b2fe, each
with one assumption removed from a copy of its harness, failed as below.

.. table:: Runs without an assumption

   =================  ====================  ======  ====  ========  =======
   Proof              Assumption removed    Result  Step  CPU time  Commit
   =================  ====================  ======  ====  ========  =======
   register file (7)  release_after_edge    FAIL    22    3 s       97e0e29
   lane (17)          release_after_edge    FAIL    4     265 s     97e0e29
   lane (17)          credit_in_reset       FAIL    3     296 s     97e0e29
   top                scan_mode_low         FAIL    1     2 s       97e0e29
   sequencer (92)     ready_until_start     FAIL    3     4 s       f80b2fe
   =================  ====================  ======  ====  ========  =======

Without ``release_after_edge`` the register file's counterexample asserts
the core reset in the step of a ``clk`` edge while ``meta`` holds a read
request, so the mutant's ``sync`` takes the request. The reset is released
before the next edge, and the stale request acknowledges the next read at
once, where the original is still waiting for it (``apb_pready``). The
lane's two counterexamples give the mutant's ``credit_east`` a 1 that
outlives the reset, and the copies' ``credit_return`` differ one edge after
the release. On the top, ``scan_mode`` rising while ``rst_n`` is low
releases ``rst_core_n`` with no edge.

4. Results
==========

All proofs passed and every cover was reached. The runs were made by ``make
formal-mutants formal-mutants-broken`` at commit f80b2fe, which took
16 min 31 s, with the logs in ``build/formal/`` (``read_sync_prove.log`` and
the like).

.. code-block:: text

   [build/formal/east_credit_prove] summary: Elapsed process time [H:MM:SS (secs)]: 0:04:28 (268)
   [build/formal/east_credit_prove] summary: engine_0 (abc pdr) returned PASS
   [build/formal/east_credit_prove] DONE (PASS, rc=0)

The table below gives each task. Registers are the register bits of the
model that ABC reads, with the copies of clocks and inputs that the
multiclock model adds, after Yosys has merged registers with equal inputs.
CPU time is SymbiYosys's elapsed process time.

.. table:: Results

   ============================  ==================  =============  =========  ==================  ========
   Task                          Unit                Engine         Registers  Result              CPU time
   ============================  ==================  =============  =========  ==================  ========
   core reset, prove             ``pwu_top``         pdr            224        PASS                1 s
   coef_ready, lane              ``pwu_lane_ctrl``   pdr            40         PASS                0 s
   coef_ready, top               ``pwu_top``         pdr            56         PASS                1 s
   read request sync, prove      ``pwu_apb_regs``    pdr            603        PASS                30 s
   read request sync, cover      ``pwu_apb_regs``    yices          n/a        reached at step 12  28 s
   east credit, prove            ``pwu_lane``        scorr and pdr  7,519      PASS                268 s
   east credit, cover            ``pwu_lane``        yices          n/a        reached at step 4   5 s
   window bound, prove           ``pwu_win_addr``    pdr            116        PASS                2 s
   window bound, cover           ``pwu_win_addr``    yices          n/a        reached at step 0   0 s
   plane start, prove            ``pwu_plane_seq``   pdr            1,992      PASS                120 s
                                 with
                                 ``pwu_row_dist``
   ============================  ==================  =============  =========  ==================  ========

Each ``pdr`` result is unbounded and holds in every reachable state. The
covers show that the mutants are live in the models. For the covers of
mutants 7 and 17 the changed flop of both copies is made an output of the
miter, and the cover asks for a step in reset in which the two differ while
the reset was already low in the step before.

* Register file: at step 11 ``rst_core_n`` falls in the step of a ``clk``
  edge while ``meta`` holds a read request. The mutant's ``sync`` takes it
  and the original is cleared, and at step 12 they still differ with ``clk``
  low.
* Lane: at step 3 ``rst_n`` falls in the step of a ``clk`` edge, one step
  after a credit, so the mutant's ``credit_east`` is 1. At step 4 it still
  is, with ``clk`` held high.
* Window address unit: lane 0 with a base column of -208 gives
  ``window_col_low`` 112 in the original and 127 in the mutant.

5. Seeded changes
=================

``make formal-mutants-broken`` runs each proof once more on a seeded copy,
which changes one line of the mutant copy, or of the RTL for the proofs of
the assumptions. The target fails unless the edit applies to exactly one
line and the proof fails on the named assertion. The table below gives the
changes of the run at commit f80b2fe.

.. table:: Seeded changes

   ==================  ====================================================  ==================  ====  ========
   Proof               Change                                                Failed assertion    Step  CPU time
   ==================  ====================================================  ==================  ====  ========
   top, release        ``rst_core_n`` taken from ``rst_n`` instead of the    release_after_edge  1     1 s
                       synchronizer
   top, credit         strip writer's ``run_credit`` set to 1 by its reset   credit_in_reset     0     1 s
   lane control unit   ``coef_ready`` reset to 0                             ready_until_start   0     0 s
   top, capture        captured ``coef_ready`` reset to 0                    ready_until_start   0     1 s
   register file (7)   the unreset ``sync`` also holds its value while       outputs_equal       24    3 s
                       ``rst_n`` is low
   lane (17)           the unreset ``credit_east`` also holds its value      outputs_equal       7     280 s
                       while ``rst_n`` is low
   window (33)         ``window_col_low``'s test at 62 instead of 111        outputs_equal       1     2 s
   sequencer (92)      ``plane_started`` cleared by a plane start instead    outputs_equal       7     16 s
                       of set
   ==================  ====================================================  ==================  ====  ========

.. code-block:: text

   <     sync <= meta;
   >     sync <= rst_n ? meta : sync;
   failed assertion read_sync_formal.outputs_equal at read_sync_formal.sv:64.5-64.37 step 24
   DONE (FAIL, rc=2)
   fault seen, as it must be

The two held flops keep a value across a reset that has a ``clk`` edge in
it, which the mutants clear. In the register file's counterexample a read
request is held in ``sync`` when the core reset asserts, the read ends with
an error, and the next read is acknowledged at once by the stale request,
so ``apb_pready`` rises in the seeded copy only. In the lane's,
``credit_east`` keeps a 1 through a reset with an edge in it, and the
copies' ``credit_return`` differ after the release.

Every single-bit inversion of the constant 127 gives a test at 63 or more,
which passes the same offsets as 127, so no one-bit change of the mutant's
constant differs. The seeded change lowers the test to 62, the highest value
at which an offset (63) changes sides. Its counterexample has
``clamp_flags`` differ at the first ``pipe_clk`` edge. The seeded sequencer
drops ``plane_started`` at the first plane start. When the next plane's
first beat comes while the captured ``coef_ready`` still shows a lane busy,
``row_wr_count`` holds 800 where the original reports the new plane's
rows.

6. Free scan_mode
=================

Sign-off's set-aside analysis of mutant 7 reported a difference at frame 15
in its own model, whose inputs are only numbered. To see whether a free
``scan_mode`` explains it, ``make formal-scan-free`` runs the proofs of
mutants 7 and 17 with the core reset built as in the top
(``u_core_reset_sync`` ORed with ``scan_mode``) in place of the release
rule, and with ``scan_mode`` free. Both proofs must fail, and both did in
the run at commit f80b2fe.

.. table:: Free scan_mode

   =================  ======  ====  ========
   Proof              Result  Step  CPU time
   =================  ======  ====  ========
   register file (7)  FAIL    21    4 s
   lane (17)          FAIL    4     248 s
   =================  ======  ====  ========

Both counterexamples do the same. While the synchronizer still holds
``core_reset_sync`` at 0 after ``rst_n``, ``scan_mode`` alone sets
``rst_core_n``. ``scan_mode`` falls in the step of a ``clk`` edge, which
asserts ``rst_core_n``, and the mutant's flop takes the value at its input
(a read request, a credit). ``scan_mode`` rises again before the next
``clk`` edge and releases ``rst_core_n`` with no edge, so the stale value
outlives the reset. In the register file it acknowledges a later read early
(``apb_pready``), and in the lane the copies' ``credit_return`` differ at
the next edge.

A free ``scan_mode`` is therefore enough to make both mutants change an
output, and it can explain the difference that sign-off's analysis
reported. That trace cannot be read against the ports, so it is not shown
to be this case. The interface description, section 8, requires
``scan_mode`` = 0 in functional use, and both resets asserted with
``scan_mode`` = 0 after any scan use, which rules these runs out.

7. Repeatable seeded runs
=========================

In R42 the proof of the seeded read request sync failed, as it must, but
its summary named no failed assertion, so ``make formal-mutants-broken``
stopped there. Run alone afterwards, the same proof named
``outputs_equal`` at step 24, where the first run's log gave frame 26.

Two causes were found, and both were reproduced by hand on the seeded copy
at commit 5f662be, with 30 runs of the task, three at a time.

* The engine starts ``pdr`` with ``-l``, its anytime schedule. That
  schedule drops a frame after a time limit and retries it in a later pass,
  so the counterexample depends on the machine's load. The 30 runs found it
  at frames 23 to 45.
* The trace is then replayed by Yosys's ``sim`` on the unflattened model to
  find the failed assertion. Two of the 30 traces, at frames 25 and 26,
  failed no assertion in that replay, and their summaries read as R42's.
  Three more such traces came from 40 runs of the same ``pdr`` command, and
  ABC's own check of each against its model passed. In the one at
  frame 26 the miter's inputs take a new address at step 3, but the decode
  nets inside the miter keep the values of step 2 in the replay. The same
  trace replayed on a flattened copy of the model fails ``outputs_equal`` at
  step 26.

.. code-block:: text

   Timing out on output 0 in frame 5 (retrying in next anytime pass).
   Timing out on output 0 in frame 9 (retrying in next anytime pass).
   Output 0 of miter "model/design_aiger" was asserted in frame 26.
   summary: engine_0 (abc pdr) returned FAIL
   summary: trace: build/formal/rs_6/engine_0/trace.vcd
   DONE (FAIL, rc=2)

Every engine line now gives ``pdr`` a second ``-l``, which turns the
schedule off again, and every harness that replays its traces ends with
``flatten``. The model that ABC reads was flattened before as well. For the
seeded read request sync it keeps its size (317 inputs, 609 latches and
6,429 AND gates), with the inputs in another order. The pose commit proofs
take the same engine
setting. Their traces are replayed by the SMT solver, so their harness is
not flattened. Every seeded fault and its required assertion stay as they
were. The table below compares the hand runs of the seeded read request
sync, each on the RTL of commit 5f662be. The middle row is the new harness
with the anytime schedule left on.

.. table:: Seeded read request sync, 30 runs three at a time

   ======================  ===============  ===============
   Engine and model        Frames           Assertion named
   ======================  ===============  ===============
   anytime, unflattened    23 to 45         28 of 30
   anytime, flattened      23 to 39         30 of 30
   no anytime, flattened   28 in every run  30 of 30
   ======================  ===============  ===============

The make include also rewrote each mutant copy in every target that read
it, so that in parallel jobs a proof could read a copy while another target
rewrote it. Each copy now has a rule of its own. That was not R42's cause.
``make signoff`` runs its steps without parallel jobs, and R42's step
stopped after 7 s at its third fault, in the order in which the targets are
listed.

``make formal-mutants-broken`` then ran three times in a row at commit
a535672, each from an empty ``build/formal`` and without parallel jobs, as
``make signoff`` runs it, on a machine shared with layout runs. It passed
each time, in 394 s, 390 s and 410 s, and every run saw all ten seeded
faults on their named assertions. The table below gives them against the run
at commit f80b2fe (sections 5 and 6). Each fault failed at the same step in
all three runs.

.. table:: Seeded faults, three runs at commit a535672

   ========================  ==================  =============  ==========  ===============
   Proof                     Failed assertion    Step, f80b2fe  Step, now   CPU time, now
   ========================  ==================  =============  ==========  ===============
   top, release              release_after_edge  1              1           1, 1, 2 s
   top, credit               credit_in_reset     0              0           1, 1, 1 s
   lane control unit         ready_until_start   0              0           0, 0, 0 s
   top, capture              ready_until_start   0              0           1, 1, 1 s
   register file (7)         outputs_equal       24             28          3, 2, 4 s
   lane (17)                 outputs_equal       7              7           196, 171, 214 s
   window (33)               outputs_equal       1              1           3, 2, 2 s
   sequencer (92)            outputs_equal       7              6           7, 11, 12 s
   register file, scan free  outputs_equal       21             33          2, 2, 2 s
   lane, scan free           outputs_equal       4              4           195, 213, 188 s
   ========================  ==================  =============  ==========  ===============

.. code-block:: text

   [build/formal/read_sync_seeded] summary: engine_0 (abc pdr -l) returned FAIL
   [build/formal/read_sync_seeded] summary:   failed assertion read_sync_formal.outputs_equal at read_sync_formal.sv:64.5-64.37 step 28
   [build/formal/read_sync_seeded] DONE (FAIL, rc=2)
   fault seen, as it must be

``make formal`` passed once after them from an empty ``build/formal``, in
594 s, and every cover was reached, those of the mutants at the steps of
section 4. The table below gives the CPU time of each mutant proof against
section 4. The pose commit proof took 126 s.

.. table:: Proofs at commit a535672

   ========================  =====================  ===================
   Task                      CPU time, f80b2fe      CPU time, now
   ========================  =====================  ===================
   core reset, prove         1 s                    1 s
   coef_ready, lane / top    0 s / 1 s              0 s / 1 s
   read request sync, prove  30 s                   12 s
   read request sync, cover  28 s                   36 s
   east credit, prove        268 s                  229 s
   east credit, cover        5 s                    6 s
   window bound, prove       2 s                    3 s
   plane start, prove        120 s                  180 s
   ========================  =====================  ===================

The pose commit proofs' two seeded faults were run once each, one after the
other, in a scratch copy of the checkout at commit a535672. Both failed on
their assertions, the pose intake at step 32 in 40 s and the beats at step
23 in 71 s. ``make formal formal-mutants-broken`` also passed once there
with three jobs, with every seeded fault at the step of the table above.

The replay fault is known only by its effect, and its cause inside the
simulator was not traced. The runs are now repeatable only for the same
RTL and tools. A change to either can move a counterexample, and a trace
that the replay cannot map would then fail the step in every run.

8. Revision 03h
===============

The proofs hold revisions 01h and 02h, whose RTL they read. On revision
03h's RTL, run in the W16 tree (``make w16-formal``, R56), every proof and
cover passes except mutant 7's, which fails at frame 19 with a
counterexample. Revision 03h gives ``read_hold`` no reset, so the argument
of section 1 no longer holds for it: ``read_hold`` is a reader of the
changed flop that the core reset does not clear. In the counterexample a
read's acknowledge has reached ``pclk``, and a core reset pulse asserts and
releases at the next ``clk`` edge. At that edge the mutant, whose
``read_request_clk`` is still 1, loads ``read_hold`` with the core value
after the reset, and at the next ``pclk`` edge the read completes without
``apb_pslverr`` with that value instead of the value read before the reset.

Mutant 7 is therefore observable on revision 03h and the W16 derivative.
The locked testbench does not make that case, so sign-off's draw still
counts it a survivor. The reset crossing test's scenario D makes it: short
core reset pulses across a read whose counters the reset clears. It finds
the mutant (``make reset-crossing-mutant``, 5,425 completions with a value
read after the reset) and nothing on revision 03h itself (R56).

9. Not covered
==============

* Mutants 29 (``pwu_strip_buf.sv:273``, word 0 compare of ``first_write``
  stuck at 1 in ``u_strip_buf2``), 2 (``pwu_lane_ctrl.sv:76``, beat 3
  written into both banks in ``u_lane3``) and 12 (``pwu_win_mem.sv:32``,
  ``capture_valid`` stuck at 1 in ``u_lane0``) have no proof. Their
  arguments rest on how far the lanes, the strip writers and the
  distributor have got in a plane relative to each other, and mutant 12
  also on the SRAM contents. Such facts hold only in the top with its four
  lanes, and no proof of them was written in the time given.
* For mutant 29 one measured attempt was made by hand at commit 7ef289e,
  with a harness in the build folder. The strip writer and the plane
  sequencer were joined as the top wires them, with every other input free
  and no assumption, and ``pdr`` found a difference at step 24 in 30 s of
  CPU time. In it the latency count arms while the writer is inside a
  plane's first strip, past word 0, so the mutant's pulse on word 1 reaches
  the count and ``latency`` differs. The proof needs the fact that the count
  never arms there. The top gives it only through every lane's
  ``coef_ready`` and the run credit loop, which bounds how far the writer
  trails the lanes' issue, and that was not proved.
* Both copies start from zeros, as in sign-off's own proof. Registers
  without a reset start at 0 in both copies rather than at any common
  value. The proofs of the assumptions start at any value.
* The model has no timing, no glitches and no metastability. A
  synchronizer's first stage takes its input cleanly, one step before or
  after an edge of the other clock. That a release in the step of a clock
  edge acts after the edge relies on recovery and removal timing, which is
  left to sign-off's timing checks, as is a clean ``rst_core_n``.
* ``scan_mode`` is held at 0 apart from section 6, so scan shift is not
  covered. ``scan_en`` is free in the mutant proofs.
* The SRAMs are not modelled. Both copies read the same outputs, and their
  inputs are compared instead.
* The proofs on the top leave the lanes' outputs free, apart from the
  proved ``coef_ready`` rule, which covers any lane behaviour. They do not
  check the lanes.
* The proofs hold the RTL only, with the clock gates' cell model. The
  netlists are compared with the RTL by sign-off's equivalence steps.
* The units are proved for any ``lane_index``, which includes the instances
  that hold the mutants (``u_lane0`` and ``u_lane2``).
* ``make formal`` now also runs ``make formal-mutants``. At commit 77f6b8b
  the whole of ``make formal`` passed in 8 min 17 s, of which the mutant
  proofs took 6 min. ``make formal-broken`` is not part of ``make
  signoff``.
