.. ----------------------------------------------------------------------------
.. r34_top_mutant_proofs.rst    sign-off's proofs of the top's survivors, longer
.. ----------------------------------------------------------------------------

=====================================================
R34 Sign-off's proofs of the top's survivors, longer
=====================================================

1. Run
======

The top's mutant check leaves seven survivors, six in the draw over all
modules and one in the control draw. Before it counts a mutant as a
survivor, sign-off tries to prove it equivalent, and that proof runs under
a CPU limit of 20 s. This run repeats each survivor's proof with the same
command and model and a limit of 1,800 s, to find out whether the proofs
decide at all and how long they need.

Three runs of ``signoff run signoff/pwu_top.toml --only mutants`` were made
on commit 322a0b0's design, each with its own ``--out`` (2026-12-23, 04:24 to
04:45 UTC). All three gave the same verdict and the same survivors:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
   note: survivor 2 (all): rtl/pwu_lane_ctrl.sv:76: bit 1 of 'bank_coef[coef_parity][5:4] <= coef_data' stuck at 1, ...
   note: survivor 7 (all): rtl/pwu_sync.sv:18: u_apb_regs.u_read_request_sync.sync is never reset
   note: survivor 12 (all): rtl/pwu_win_mem.sv:32: u_lane0.u_win_mem.capture_valid stuck at 1
   note: survivor 17 (all): rtl/pwu_lane_out.sv:24: u_lane0.u_out.credit_east is never reset
   note: survivor 29 (all): rtl/pwu_strip_buf.sv:273: 'write_address == 8'd0' stuck at 1, in the logic of u_strip_buf2.first_write
   note: survivor 33 (all): rtl/pwu_win_addr.sv:55: bit 4 of a constant inverted in 'value > 18'((2 ** (BOUND - 1)) - 1)', ...
   note: survivor 92 (control): rtl/pwu_plane_seq.sv:64: u_plane_seq.plane_started stuck at 1

The second run used a copy of the configuration with ``patience = 30``
instead of 2. Its 54 proof commands still carried ``prlimit --cpu=20``, as in
the first run, so ``patience`` does not lengthen the proof, and the
configuration keeps ``patience = 2``. Each survivor's proof reads a model
that sign-off deletes when the proof ends. In the third run the models of
the seven survivors were copied while their proofs ran, and each proof's
command line (``mutants/proofs/proofN.log.cmd``) was then run again on its
copy with ``--cpu=1800`` in place of ``--cpu=20``.

2. Results
==========

The table gives what each proof reported and its CPU time.

.. table:: Survivors' proofs at 1,800 s

   ========  ==========================  ==============================================  ==========
   Mutant    Place                       Result                                          CPU
   ========  ==========================  ==============================================  ==========
   2         ``pwu_lane_ctrl.sv:76``     no answer: no difference in 8 frames, then      1,800 s
                                         the limit
   7         ``pwu_sync.sv:18``          no answer, as for 2                             1,800 s
   12        ``pwu_win_mem.sv:32``       counterexample: the miter's output is set in    99 s
                                         frame 1
   17        ``pwu_lane_out.sv:24``      no answer, as for 2                             1,800 s
   29        ``pwu_strip_buf.sv:273``    no answer, as for 2                             1,800 s
   33        ``pwu_win_addr.sv:55``      no answer, as for 2                             1,800 s
   92        ``pwu_plane_seq.sv:64``     no answer, as for 2                             1,800 s
   ========  ==========================  ==============================================  ==========

Six proofs stayed undecided after 90 times sign-off's limit, so no
``patience`` or time limit that can be derived from these runs would let
sign-off replace them. Mutant 12 is not equivalent in sign-off's model,
which cuts the SRAM macros out. Which output differs could not be read,
because the model names its inputs and outputs only by number. The
testbench notes (section 7) give one difference in the first cycle after a
reset: the stuck ``capture_valid`` writes the broadcast register's reset
value into the window slot of row 0, which they argue is written again
before any lane reads it.

Sign-off also tries to set a survivor aside when it changes only a RAM's
idle pins or unused reads, in an analysis with a limit of 22 s. In the
first two runs it gave a difference in frame 1 for mutant 12 and in frame 15
for mutant 7, and no answer for the other five. Its models of those five
were copied in the third run in the same way and the analysis was run again
with ``--cpu=1800``: none of the five was decided.

3. What follows
===============

No survivor was decided equivalent by sign-off's proof, at its own limit or
at 1,800 s, so none can be replaced by a longer ``patience``. The testbench's
``boundary_reset`` run then set up the closest case of each argument that
rests on timing or order, core resets with a broadcast row and a read or a
credit in flight included, and caught none of the seven (testbench notes,
section 7). The survivors stay listed under ``pwu_top:mutants:all``, whose
reason starts with ``tool:``, and proofs of the project's own on the
smallest unit that holds each mutant stand in where they were made
(``formal_mutants.rst``).
