.. ----------------------------------------------------------------------------
.. plan.rst    Outcrop-PWU specification and implementation plan
.. ----------------------------------------------------------------------------

===========================================
Outcrop-PWU per-plane warp unit
===========================================

1. Design
=========

Outcrop-PWU resamples every binary plane of a 1280 x 800 DMD frame through a
homography that the tracking processor refreshes between planes. It is built
in IHP SG13G2 for a 155 MHz core clock as two levels. The top level
``pwu_top`` holds the pose intake, the source-row distributor, the plane
sequencer, the APB register file and eight single-port strip SRAMs. It
instantiates four copies of the hardened partition ``pwu_lane``
(``u_lane0`` to ``u_lane3``). Lane q owns output columns 320q to 320q + 319
and holds four two-port window SRAMs. Data flows west to east.

The run width W (``RUN_WIDTH`` in ``pwu_pkg``) is the number of output bits
that each lane produces per cycle. Its legal values are 8, 10 and 16, and the
design is built at W = 8 (section 10). A plane then takes 256,000 / W =
32,000 cycles of runs plus a boundary gap of a few cycles.

2. Clocks, resets and modes
===========================

The design has two clocks and two modes.

.. table:: Clocks

   ========  ===========  ===========  =====================================
   Clock     func         shift        Domain
   ========  ===========  ===========  =====================================
   clk       6.45 ns      40 ns        everything but the APB register file
   pclk      20 ns        40 ns        APB register file and its crossings
   ========  ===========  ===========  =====================================

``pclk`` is asynchronous to ``clk``. Uncertainty is 0.2 ns for setup and
50 ps for hold in both modes. Timing is signed off at slow_1p08V_125C with 5%
on-chip variation, and hold also at fast_1p32V_m40C. The kit has no -40 C
SRAM model, so the SRAMs are timed at the fast corner by their
fast_1p32V_m55C model.

Every step that reads Liberty, from synthesis and its equivalence check
through the layout and the hand-off views to the flat run, reads revision
0.1.3 of the standard cells, the copy in the flow platform that sign-off
reads. The kit's own copy is revision 0.1.4, whose tables read up to 0.2 ns
slower on the lane's worst path (R37). A step on another revision than
sign-off's would size and judge paths on delays that sign-off does not use.
The platform holds no view of either SRAM, so every step reads the SRAMs'
Liberty from the kit, as sign-off does.

Each domain has one reset synchronizer at the top, with asynchronous
assertion and release on the second rising edge of its clock. ``rst_n``
resets the core domain and ``presetn`` the APB domain. The core synchronizer
output reaches each lane's ``rst_n`` pin through buffers only. In mode
``shift`` (``scan_mode`` = 1) both synchronized resets are held inactive.

2.1 Core reset alone
--------------------

A core reset clears the pipelines, the strip buffers and readout, the pose
buffers, the row counts, every core-side counter and the core's staged and
shadow copies of the configuration. While it lasts, ``src_tready``,
``pose_ready`` and every ``stripN_tvalid`` are low. A strip that was being
sent is cut off without ``stripN_tlast``. The APB registers keep their values.
Once the core leaves reset, the APB side sends the configuration again, and no
plane starts before the staged copy has been loaded from it. After the reset
the source intake waits for a beat with ``src_tuser`` and the pose intake
starts a new update with the next word.

The ``pclk`` domain sees the core's state in the core-in-reset flag, a
two-stage ``pclk`` synchronizer whose first stage the core reset clears. In
revisions 03h and 04h and the W16 derivative the second stage has no reset
and takes the assertion at the first ``pclk`` edge after it, so every
register of the APB side sees it at that edge (section 13). In revisions
01h and 02h the core reset clears both stages at once. In every revision the
flag shows the release two ``pclk`` edges after the core synchronizer
releases. While the flag shows the core in reset, an APB access to a
core-side register completes in its first access cycle with
``apb_pslverr`` set, and a read returns 0. A core-side read that is waiting
for the core when the core reset asserts completes within three ``pclk``
cycles with ``apb_pslverr`` set, except one whose acknowledge reaches
``pclk`` by the flag's edge, which completes with the value read before the
assertion. After the release the core answers no read request that was
raised before it (section 14). APB-only registers (``ID``, ``CTRL``,
``SCRATCH``) respond normally throughout.

2.2 APB reset alone
-------------------

An APB reset returns ``CTRL`` and ``SCRATCH`` to their defaults and holds
``apb_pready`` low, so no APB transfer completes while ``presetn`` is low. A
transfer offered during the APB reset is decoded at the first ``pclk`` edge
after the release. One to ``ID``, ``CTRL`` or ``SCRATCH``, a core-side write
or one that fails completes one cycle later, and a core-side read with the
core running waits for its read handshake (interface description, section
6.2).
The core is not reset. Once the APB domain leaves reset it sends the default
configuration to the core, whose staged copy takes it a few cycles later. The
plane in progress finishes with its own configuration. Because the default
``CTRL.enable`` is 0, no further plane starts until software sets it again.

2.3 Scan
--------

Every flip-flop is scanned except the first stage of each synchronizer. Each
lane has five chains on its ``scan_in`` and ``scan_out`` pins. The top has two
``clk`` chains and one ``pclk`` chain of its own, so the top has 23 chains.
No chain mixes clock domains or ends on a synchronizer's first stage. In
mode ``shift``, ``scan_en`` and ``scan_mode`` are 1, every clock gate is
forced on through its test enable and both resets are held inactive. In mode
``func`` both are 0. A capture cycle runs with ``scan_en`` = 0 under the
functional clocks and is not a timed mode of its own.

3. Function
===========

3.1 Homography
--------------

An output pixel (x, y) of the 1280 x 800 plane samples the source plane at

   u = (h0 x + h1 y + h2) / D,   v = (h3 x + h4 y + h5) / D,
   D = h6 x + h7 y + 1

rounded to the nearest source pixel. A sample outside the source image takes
the fill value ``CTRL.fill``. The eight coefficients are 32-bit two's
complement words in the formats below.

.. table:: Coefficient formats

   ==========  ===================  ==================  ===================
   Word        Term                 Fraction bits       Range
   ==========  ===================  ==================  ===================
   h0, h1      u per x, u per y     24                  -128 to 128
   h2          u offset (pixels)    16                  -32768 to 32768
   h3, h4      v per x, v per y     24                  -128 to 128
   h5          v offset (pixels)    16                  -32768 to 32768
   h6, h7      D per x, D per y     40                  -2^-9 to 2^-9
   ==========  ===================  ==================  ===================

The warp envelope is a displacement of at most 24 rows and 96 columns with a
local scale from 0.8 to 1.25. Inside it every run of W samples lies within
two adjacent source rows and 20 columns, so one window read serves the run.
A pose outside the envelope gives defined results by the rules of 3.4.

3.2 Arithmetic
--------------

All quantities below are integers. ``a >> n`` is an arithmetic shift, that is
floor(a / 2^n). ``sat_n(a)`` limits a to the n-bit two's complement range
[-2^(n-1), 2^(n-1) - 1]. ``clamp(a, lo, hi)`` limits a to [lo, hi].

Each lane splits its 320 columns of output row y into runs of W pixels. Run
j (j = 0 to 320 / W - 1) starts at x0 = 320 q + W j. For every run the lane
forms the exact linear terms

   Nu = h0 x0 + h1 y + h2 * 2^8            (scale 2^24)
   Nv = h3 x0 + h4 y + h5 * 2^8            (scale 2^24)
   Dn = h6 x0 + h7 y + 2^40                (scale 2^40)

Nu, Nv and Dn fit in 44 bits. They are linear in x0 and y, so
the lane steps them exactly (by h0 W per run and h1 per row, and likewise).

The reciprocal is taken of the denominator limited to [0.5, 2):

   Dc = clamp(Dn >> 18, 2^21, 2^23 - 1)     (scale 2^22)
   R  = floor(2^44 / Dc)                    (scale 2^22, 2^21 <= R <= 2^23)

R is exact, the truncated quotient, with no rounding. The start of the run
is formed at full precision, and the differences from shortened operands,
because an error in DU is multiplied by at most W - 1, and one in DDU by
(W - 1)(W - 2) / 2, before it reaches a sample.

   nu  = sat_22(Nu >> 16)                   (scale 2^8)
   nv  = sat_22(Nv >> 16)
   u0  = (nu R) >> 14                       (scale 2^16)
   v0  = (nv R) >> 14
   hx  = sat_18(h0 >> 10)                   (scale 2^14)
   hy  = sat_18(h3 >> 10)
   hd  = h6 >> 13                           (scale 2^27)
   Rs  = R >> 6                             (scale 2^16)
   a   = (hx Rs) >> 16                      (scale 2^14)
   b   = (hy Rs) >> 16
   e   = (hd Rs) >> 17                      (scale 2^26)
   du  = a - (((u0 >> 12) e) >> 16)         (scale 2^14)
   dv  = b - (((v0 >> 12) e) >> 16)
   dut = sat_18(du)
   dvt = sat_18(dv)
   mu  = ((dut >> 4) (e >> 5) + 2^15) >> 16 (scale 2^15)
   mv  = ((dvt >> 4) (e >> 5) + 2^15) >> 16
   DU  = 4 dut - 2 mu,   DDU = -4 mu        (scale 2^16)
   DV  = 4 dvt - 2 mv,   DDV = -4 mv

du and dv are the first derivatives of u and v along x, e is D'/D, and DU and
DDU are the first and second forward differences of the quadratic that
matches u at x0 to second order. mu is rounded, so that a tiny du against an
e of the other sign gives 0 and no false curvature. The widths that hold every
value are R 24 bits and Rs 18 bits unsigned, and u0 and v0 31 bits, hx 18,
hd 19, a 19, e 19, du 22, mu 12, DU 21 and DDU 14 bits signed. Over the
envelope the sample positions stay within 0.01 pixel of the exact
homography.

3.3 Forward-difference expansion
--------------------------------

The W sample positions of the run follow the second-order recurrence

   p_0 = u0,  d_0 = DU,  p_(k+1) = p_k + d_k,  d_(k+1) = d_k + DDU

so that p_k = u0 + k DU + (k (k - 1) / 2) DDU exactly, and the same for v
with v0, DV and DDV. p_k fits in 32 bits and d_k in 21 bits. The source column and row of sample k (k = 0 to W - 1)
are

   col_k = (pu_k + 2^15) >> 16,   row_k = (pv_k + 2^15) >> 16

which rounds half up. Sample k gives output bit k of the run, that is output
pixel (x0 + k, y).

3.4 Sample rules
----------------

Each sample takes the first rule below that applies.

.. table:: Sample rules for lane q, output row y

   ===  ========================================================  ============  ========
   No.  Condition                                                 Value         Clamped
   ===  ========================================================  ============  ========
   1    col_k outside 0 to 1279 or row_k outside 0 to 799         fill          no
   2    c_k = col_k - (320 q - 96) outside 0 to 511               fill          yes
   3    row_k outside y - 25 to y + 26                            fill          yes
   4    row_k outside {rb, rb + 1} or c_k - 32 wb outside 0..63   fill          yes
   5    otherwise                                                 source bit    no
   ===  ========================================================  ============  ========

The run's read base is rb = min(row_0, row_(W-1)) and wb = floor(cb / 32)
with cb = min(c_0, c_(W-1)). A clamped sample adds one to the lane's clamp
counter (16 bits, wrapping), which APB reads as ``CLAMPq``.

3.5 Window
----------

The window of lane q covers source columns 320 q - 96 to 320 q + 415 (16
words of 32 columns) and 64 rows, held in four 256 x 32 two-port SRAMs.
Source rows occupy ring slots given by a free-running source row count modulo
64, which carries on across planes. Every plane has exactly 800 rows, so row r
of plane k sits in slot (32 k + r) mod 64, and the plane's slot base is 0 for
even planes and 32 for odd ones.

SRAM (p, w) holds the rows whose slot is of parity p and the window words of
parity w, at address {slot[5:1], word[3:1]}. One read cycle gives rows rb and
rb + 1 and window words wb and wb + 1, that is 128 bits. The SRAM that would
read a row outside 0 to 799, a row outside y - 25 to y + 26 or a word outside
0 to 15 is not enabled in that cycle, and the gather gives those samples the
fill value as rule 2, 3 or 4 of 3.4 says.

A source beat b (columns 64 b to 64 b + 63) of row r is broadcast to every
lane. Lane q writes its 32-bit halves i = 0, 1 (source word 2 b + i) as window
word w = 2 b + i - 10 q + 3 when 0 <= w <= 15, into SRAM (slot parity, w[0]).
Window words that lie outside the image are never written, and no sample can
read them (rule 1).

3.6 Row rules
-------------

Let a lane work on output row y of plane k. It may issue the row's runs only
when source rows up to min(y + 26, 799) of plane k are written. The
distributor writes source row s (a global row count) only when every lane
has retired global row s - 39, the last row whose slot s can hold. Rows that
a lane reads for output row y lie within y - 25 to y + 26 (rule 3), so an
enabled read and a write never meet on one SRAM address. The window wrapper
asserts this in every cycle.

Rows cross the lane boundary as plane-relative counts (0 to 800) with a plane
parity bit, because the written and the needed rows can differ by more than 64
across a plane boundary. The distributor keeps the relation between its own
plane and the lanes' plane, which differ by at most one.

All lanes start every plane together, so the lanes' plane is the plane that
the sequencer started last. ``row_wr_parity`` is that plane's parity, and
``row_wr_count`` the number of its source rows written so far: 800 once the
distributor has moved on to the next plane, and 0 while it has not yet begun
the plane. They switch to the next plane once every lane shows
``coef_ready`` (every run of the plane issued), and at the latest in the plane
start cycle, together with ``coef_valid``. A lane therefore never loses a
grant that it still needs while the distributor writes the first rows of the
next plane.

``row_ret_parity`` and ``row_ret_count`` of a lane refer either to the plane
that the distributor's next row belongs to, or to the plane before it. The
distributor may write row r of plane T when, for every lane, the parities are
equal and ``row_ret_count`` >= r - 38, or they differ, r <= 38 and
``row_ret_count`` >= 762 + r.

4. Interfaces
=============

4.1 Top-level ports
-------------------

The top-level ports are listed below. Budgets apply to every port of an
interface in both directions and count from the mean clock arrival at the
registers. Every input is driven by ``sg13g2_buf_4`` and every output drives
10 fF.

.. table:: Top-level ports

   =====  ==========================  ==================================================  =====  ======
   Edge   Interface                   Ports                                               Clock  Budget
   =====  ==========================  ==================================================  =====  ======
   West   core clock and reset        clk, rst_n
   West   source stream               src_tdata[63:0], src_tvalid, src_tready,            clk    3.2 ns
                                      src_tlast, src_tuser
   West   pose port                   pose_data[31:0], pose_valid, pose_ready, pose_last  clk    2.9 ns
   East   strip buses, N = 0 to 3     stripN_tdata[31:0], stripN_tvalid, stripN_tready,   clk    3.5 ns
                                      stripN_tlast, stripN_tuser
   South  APB                         pclk, presetn, apb_paddr[11:0], apb_psel,           pclk   9 ns
                                      apb_penable, apb_pwrite, apb_pwdata[31:0],
                                      apb_prdata[31:0], apb_pready, apb_pslverr
   South  scan                        scan_en, scan_mode, scan_in[22:0], scan_out[22:0]   both   8 ns (shift)
   =====  ==========================  ==================================================  =====  ======

The transfer rules at each port, and the outcome wherever two requests meet,
are specified in the interface description.

4.2 Lane ports
--------------

Each pin sits on the edge that faces its partner: ``run_`` pins on the east
edge and every other pin on the west edge. The lane has these ports.

.. table:: Lane ports

   ======================  =====  ====  ========================================================
   Port                    Dir    Edge  Meaning
   ======================  =====  ====  ========================================================
   clk, rst_n              in     west  core clock and reset
   lane_index[1:0]         in     west  q, tied per instance by the top
   coef_valid              in     west  one-cycle plane start
   coef_parity             in     west  plane parity, selects the bank written
   coef_slot_base[5:0]     in     west  ring slot of the plane's source row 0
   coef_data[63:0]         in     west  one beat of the coefficient set, two words
   coef_beat[1:0]          in     west  beat 1 to 3 on coef_data, or 0 (beat 0 or none)
   cfg_fill                in     west  fill value of the plane, taken with coef_valid
   coef_ready              out    west  every run of the plane has been issued, or no plane
   win_valid               in     west  one source beat to be written
   win_slot[5:0]           in     west  ring slot of the beat's row
   win_beat[4:0]           in     west  beat index in the row, 0 to 19
   win_data[63:0]          in     west  bit i is source column 64 win_beat + i
   row_wr_count[9:0]       in     west  source rows of plane row_wr_parity written, 0 to 800
   row_wr_parity           in     west  parity of the plane that row_wr_count counts
   row_ret_count[9:0]      out    west  output rows retired, 0 to 800
   row_ret_parity          out    west  parity of the plane that row_ret_count counts
   stat_clamp_count[15:0]  out    west  clamped samples, wrapping
   scan_en                 in     west  scan enable and clock-gate test enable
   scan_in[4:0]            in     west  scan chain inputs
   scan_out[4:0]           out    west  scan chain outputs
   run_valid               out    east  one output run
   run_first               out    east  the first run of a plane (row 0, run 0)
   run_data[W-1:0]         out    east  bit k is output pixel (x0 + k, y)
   run_credit              in     east  one run credit returned
   ======================  =====  ====  ========================================================

4.3 Lane protocol
-----------------

The top raises ``coef_valid`` for one cycle, and only while every lane shows
``coef_ready``. The lane writes ``coef_slot_base``, ``cfg_fill`` and the
first beat of the coefficients into its bank ``coef_parity``, starts the
plane at row 0 and run 0, and drops ``coef_ready`` on the next cycle. It
raises ``coef_ready`` again in the cycle after it issues the plane's last
run. Every run carries the parity of its plane through the pipeline and reads
that bank at each stage, so the last runs of a plane finish with the plane's
own coefficients, slot base and fill value while the next plane starts.

The coefficient set moves in four beats of 64 bits on ``coef_data``, in four
consecutive cycles. The set changes once per plane, and the 256 wires of a
one-cycle transfer overflowed the top's west region at the 64% outline of
section 8, which held release 1.0 at 42%. The beats leave 162 wires to all
four lanes in place of 352. The table below gives the beats. In each beat
the even-numbered word is in bits 31 to 0 and the other in bits 63 to 32.

.. table:: Coefficient beats

   ====  ==============  ===============  =============  ===========================
   Beat  Cycle           ``coef_beat``    ``coef_data``  Written in bank ``coef_parity``
   ====  ==============  ===============  =============  ===========================
   0     ``coef_valid``  0                h6, h7         h6, and h7 into the issue copy
   1     next            1                h0, h1         h0, h1
   2     next            2                h2, h3         h2, h3
   3     next            3                h4, h5         h4, h5
   ====  ==============  ===============  =============  ===========================

``coef_beat`` is 0 in every other cycle. ``coef_parity``, ``coef_slot_base``
and ``cfg_fill`` keep their values through the four beats, since they change
only at a plane start. Every word but h7 is written into the bank of its
plane's parity. h7 has one issue copy, because only the Dn stage reads it
and the old plane's last read of it comes before the new plane's beat 0. The
banks and the issue copy are clocked by ``clk`` with a write enable, not by
the gated pipeline clock, so the beats are written when no run is in flight.

The table below gives, for the first run of a plane, the cycle of each read
of the coefficients, counted from the cycle of beat 0 at the lane's pins. A
word of bank P is never read before the edge that ends its beat. Beat 3 ends
at the edge that closes cycle 3, nine cycles before the first read of h0 to
h5, so the transfer adds no cycle to the latency of section 7.

.. table:: Coefficient reads of a plane's first run

   =====  ============================================  ==============
   Cycle  Stage                                         Words read
   =====  ============================================  ==============
   1      issue register (earliest issue)               none
   2      Dn, edge 1 after the issue register           h6, h7
   13     Nu and Nv, edge 12 after the issue register   h0 to h5
   14     products and slopes, edge 13                  h0, h3, h6
   =====  ============================================  ==============

The top takes the ready update into its launch registers (beat 0) and a hold
register (h0 to h5) in the cycle of the plane start, and sends beats 1 to 3
from the hold register. A pose commit in those cycles writes only the pose
intake's ready buffer, which the next plane start takes. A second plane start
cannot fall inside a transfer. The top waits until it has seen every lane
drop ``coef_ready``, which it sees two cycles after beat 0 at the earliest,
so even a lane that raised it again at once would let the next beat 0 come
only after beat 3. No lane raises it before its plane's 32,000 runs have
been issued.
A core reset in the middle of a transfer resets the top's beat count and
every lane together. The bank that was being written is left part old and
part new, and no run reads it before a plane start of its parity rewrites
all four beats, which after the reset is the first plane for bank 0 and the
second for bank 1. Scan shift leaves the beat count, the banks and the APB
registers in any state. Before functional use both resets must be asserted
with ``scan_mode`` = 0, as after power-up.

The lane issues at most one run per cycle, in row-major order, when all of
these hold: it has a plane in progress, its credit count is above zero, and
``row_wr_parity`` equals the plane's parity with ``row_wr_count`` at least
min(y + 27, 800). The credit count is 32 after reset, falls by one at each
issue and rises by one for each ``run_credit`` pulse. A run appears on
``run_valid`` 21 cycles after the cycle of its issue. The lane never stalls
inside its pipeline.

``row_ret_count`` and ``row_ret_parity`` change when the last run of output
row y passes the window read. They then give y + 1 and the run's plane
parity. After reset they read 800 with parity 1, as if the plane before the
first had been retired. The update reaches the west pins two cycles later.

The top returns one ``run_credit`` for every run that it has written, once
it has strip space for one more run than it has promised. It never returns
more credits than the lane has spent.

``row_wr_count`` may count a row from the cycle in which the row's last beat
is on ``win_``, and not earlier. The lane takes it through one capture
register, because a row's beats land in the SRAMs within three cycles of
their broadcast, while a read that depends on the count comes at least 18
cycles after the issue that saw it. The top raises ``coef_valid`` again only
after it has seen every lane drop ``coef_ready``.

The top takes every lane output into a register before any logic uses it,
because the lane's port budgets leave the top only a capture register at each
output. ``coef_ready``, ``row_ret_count`` and ``row_ret_parity`` are captured
in the west region, the ``run_`` outputs in each strip writer and
``stat_clamp_count`` in the register file. The top therefore sees
``coef_ready`` and the retired rows one cycle late. A late retired count can
only delay a window write. The captured ``coef_ready`` stays high for two
cycles after ``coef_valid``, and the wait for every lane to drop it covers
both, so a plane never starts twice.

5. Units
========

The design has the units below, one module per file. SRAMs, clock gates and
synchronizers are used only through their wrappers.

.. table:: Units

   =====  ==================  =======================================================
   Level  Unit                Job
   =====  ==================  =======================================================
   lane   pwu_lane_ctrl       plane start, row and run issue, credit, row retire
   lane   pwu_hom_eval        exact Nu, Nv, Dn per run, products and differences
   lane   pwu_recip           pipelined reciprocal of Dc
   lane   pwu_run_expand      W sample positions by forward differences
   lane   pwu_win_addr        read base, SRAM addresses and enables, sample selects
   lane   pwu_win_mem         four two-port window SRAMs, write and read sides
   lane   pwu_gather          W two-row gathers from the registered 128-bit read
   lane   pwu_lane_out        output run register at the east edge
   top    pwu_src_intake      AXI4-Stream slave, row and plane framing, errors
   top    pwu_pose_intake     eight-word pose update, pending and ready buffers
   top    pwu_row_dist        ring slots, window write broadcast, row counts
   top    pwu_plane_seq       plane start, coefficient beats, latency capture
   top    pwu_strip_buf       strip writer, ping-pong pair and credit, per quarter
   top    pwu_strip_out       strip readout as AXI4-Stream master, per quarter
   top    pwu_apb_regs        APB register file and clock-domain crossings
   both   pwu_ram_2p          two-port window SRAM wrapper
   top    pwu_ram_1p          single-port strip SRAM wrapper
   both   pwu_clock_gate      clock gate with test enable (sg13g2_slgcp_1)
   both   pwu_sync            two-stage synchronizer
   =====  ==================  =======================================================

5.1 Configuration path
----------------------

Configuration reaches the core ahead of its use. Each write to ``CTRL``, and
the end of either reset, starts a four-phase request and acknowledge transfer
of the whole configuration from the ``pclk`` domain into a ``clk``-domain
staging register. At each plane start the plane sequencer copies the staging
register into the shadow in the same cycle, and the shadow's fill value goes
out with the coefficients. The staged enable decides whether a plane may
start, so a later ``CTRL.enable`` = 1 is seen without a plane start. No plane
starts while the staging register has not been loaded since the core reset.
A ``CTRL`` write is staged within eight ``pclk`` periods of its completion,
including a transfer that is already under way.

5.2 Pose intake
---------------

An update is exactly eight words h0 to h7, with ``pose_last`` on h7. The word
count starts at zero after reset and after every update. An update whose
``pose_last`` comes before the eighth word ends there. One with no
``pose_last`` on the eighth word goes on until the word that has it. Either is
dropped and counted in ``POSE_ERRORS``, and the next word starts a new update.
There is no rule that drops words after a reset. An update cut by a core
reset is followed by the tracker's remaining words, which end with an early
``pose_last`` and are dropped by the same length check.

A complete update is committed into the ready buffer in the cycle after its
last word, and ``pose_ready`` is low in that cycle only. A commit that finds
an unused update in the ready buffer replaces it and adds one to
``POSE_REPLACED``. A plane start takes the ready update. When a start and a
commit fall in the same cycle, the start takes the older update and the new
one stays ready, with no replacement counted.

5.3 Source intake
-----------------

A plane begins with a beat that has ``src_tuser`` set and has 800 rows of 20
beats, each row ending with ``src_tlast``. The intake keeps this frame for the
distributor whatever the stream does, and counts each fault once in
``SRC_ERRORS``.

.. table:: Source stream faults

   ========================================  ==========================================================
   Fault                                     Outcome
   ========================================  ==========================================================
   no src_tuser where a plane must begin     beats are taken and dropped until one has src_tuser
   src_tuser inside a plane                  taken as an ordinary beat
   src_tlast before beat 19 (short row)      the row ends there, and the distributor writes zero beats
                                             for the rest of it while src_tready is low
   no src_tlast on beat 19 (long row)        the row ends at beat 19, and the beats up to and including
                                             the next one with src_tlast are dropped
   ========================================  ==========================================================

A beat with ``src_tuser`` among the dropped beats of a long row is dropped
with them. If that row is row 799, the next plane is dropped up to its next
``src_tuser``, which counts as a second fault. ``src_tready`` is low while the
core is in reset and while the distributor may not write the next row.

5.4 Strip buffers and readout
-----------------------------

Each quarter has two strip SRAMs used in turn. A strip is 25 output rows of
320 bits, 10 words a row and 250 words in all, at address 10 r + w. Output
column c of the quarter is bit c mod 32 of word c / 32. A strip is complete
when its last word is written, and the readout then sends its 250 words in
order on ``stripN_tdata`` with ``stripN_tlast`` on word 249 and
``stripN_tuser`` on word 0 of a plane's first strip. The readout sends one word
per cycle while ``stripN_tready`` is high. The writer starts a strip
in an SRAM only when that SRAM has been read out, which the credit ensures. A
strip pair refills only after its last strip has drained. A strip fills in
25 x 320 / W cycles (1,000 at W = 8), so full rate needs each serializer to
take a strip's 250 words within that time less about 40 cycles of turnaround.

The writer assembles words from its capture register. The run that completes
a word goes from that register to the SRAM's data pins together with the
word's earlier runs, and the word is written at the next edge. Reads reach
the SRAM through port registers.

6. Registers
============

The register file has the map below. ``STATUS[0]`` is 1 while a plane start
is under way or some lane still has runs of the plane to issue. Offsets are byte addresses on
``apb_paddr``. Core-side registers are read through a request and acknowledge
crossing. Such a read completes after four wait states at the nominal
clocks, or five if a synchronizer resolves late, and every other access
completes in its first access cycle. A write to a read-only register has no
effect and no error. An address not in the map, or not a multiple of four,
gives ``apb_pslverr`` and reads 0. PLANES, POSE_ERRORS, POSE_REPLACED,
SRC_ERRORS, POSES and LATENCY are 32 bits wide, and every counter wraps.

.. table:: Register map

   ======  ==============  ======  ======  ==============  ===================================================
   Offset  Name            Access  Side    Reset           Content
   ======  ==============  ======  ======  ==============  ===================================================
   0x000   ID              RO      APB     0x5057_01_08    [31:16] 0x5057, [15:8] revision, [7:0] run width
   0x004   CTRL            RW      APB     0               [0] enable, [1] fill value
   0x008   STATUS          RO      core    0               [0] plane under way, [1] pose ready,
                                                           [2] source inside a plane, [3] staging loaded
   0x00C   PLANES          RO      core    0               planes started, wrapping
   0x010   POSE_ERRORS     RO      core    0               malformed updates dropped
   0x014   POSE_REPLACED   RO      core    0               ready updates replaced unused
   0x018   SRC_ERRORS      RO      core    0               source stream faults
   0x01C   LATENCY         RO      core    0               last pose-to-strip latency, cycles
   0x020   CLAMP0          RO      core    0               [15:0] lane 0 clamped samples
   0x024   CLAMP1          RO      core    0               [15:0] lane 1 clamped samples
   0x028   CLAMP2          RO      core    0               [15:0] lane 2 clamped samples
   0x02C   CLAMP3          RO      core    0               [15:0] lane 3 clamped samples
   0x030   POSES           RO      core    0               complete pose updates committed
   0x040   SCRATCH         RW      APB     0               software scratch
   ======  ==============  ======  ======  ==============  ===================================================

7. Latency and throughput
=========================

The latency runs from the last pose word arriving at a waiting plane boundary
to the first warped strip word of that plane written into a strip SRAM. A
boundary is waiting when every lane shows ``coef_ready``, the staged enable
is 1 and no ready update is held. Let the last word be taken at clock edge
t_a and let the last of the four quarters' first strip writes of the plane
happen at edge t_w. ``LATENCY`` then holds t_w - t_a + 1, counting both
edges, which is the count that the table below uses. A plane that starts at
a boundary that was not waiting leaves ``LATENCY`` unchanged. The design is built at
W = 8, chosen by the rule of section 10. The window is assumed to
hold the needed rows.

.. table:: Latency

   ================================================  ======  ======
   Step                                              W = 8   W = 16
   ================================================  ======  ======
   pose input register and commit                    2       2
   plane start, top launch and lane capture          2       2
   run issue                                         1       1
   first run's Dn                                    1       1
   reciprocal                                        8       8
   first run's Nu and Nv, beside the reciprocal      3       3
   products and differences                          3       3
   forward-difference offsets                        1       1
   window address and bank select                    1       1
   SRAM read and read register                       2       2
   gather                                            1       1
   lane output register and top capture              2       2
   word assembly (later runs of the first word)      3       1
   strip SRAM write                                  1       1
   total                                             31      29
   reserve                                           1       3
   ================================================  ======  ======

The coefficient beats add no step. Beat 0 carries h6 and h7, which the
first run's Dn reads. Beats 1 to 3 reach the lane in the cycles of the run
issue, the Dn stage and the first reciprocal stage, and h0 to h5 are read
first by the numerators at the end of the reciprocal wait, nine cycles after
beat 3 has been written (section 4.3). The total therefore stays at 31
cycles at W = 8, with one cycle of reserve against the limit of 32.

The testbench's latency run measured 31 cycles at W = 8 in R32, with the
coefficient beats, one below the limit of 32.

At W = 10 the first word also needs four runs, and the packer must place a
run that straddles two words in the capture cycle, which gives 31. The lane
pipeline, from the issue register to the output register, is 21 stages at
every W.

Throughput is one run per lane per cycle. The source supplies up to one
64-bit beat per cycle, which would just match W = 16. At W = 8 a row of
source takes 20 of the 40 cycles that the lanes spend on an output row.

Between planes the gap is the time from the last run's issue to the next
plane's first issue, about five cycles, one of them for the top's capture of
``coef_ready``.

8. Floorplan
============

Utilization here is standard-cell area over a region's free area (its core
less macro footprints and halos), measured by the project's own script.
Sign-off's figure, which counts macros and at the top the lanes, is reported
beside it. Each lane is derived at 62% from its synthesis with scan
(451,190 um2 in release 1.4), which gives 2,762.88 x 419.58 um (1.159 mm2).
The top is derived at 64% of its own rows from its synthesis with scan
(226,112 um2).
Its rows lie in the west region, in the channels between the lanes and in
the east region, and only the west region's width follows from the target,
because the lane stack and the strip SRAM pairs fix the rest. The channels
are six rows (22.68 um) wide, since their rows are nearly empty and count in
the top's own area. The west region is then 122.88 um wide and the die
3,225.60 x 1,777.44 um (5.733 mm2, aspect 1.81), within the goal of
6,075,000 um2. Release 1.3's synthesis read the kit's Liberty revision
0.1.4, which gave the lane 4.2% more cells, a lane 2,833.92 um wide and a
die of 3,296.16 x 1,777.44 um (5.859 mm2).

The west region is bound by wires, not area, because the broadcast to the
four lanes climbs the whole height of the die there. With the coefficients
in four beats (section 4.3) a cut across the region carries 306 wires on
average against 395 usable tracks (R29). Release 1.0 sent the coefficients in
one cycle, with about 500 wires against 400 tracks at this width (R24), and
was built at 42% after three attempts at 64% (R21, R25, R26). The 64%
outline routes with the lanes' west pins spread over the whole edge, the
capture registers of the lane outputs beside their pins and the six-row
channels (R30).

The west region's rows are fed from a TopMetal1 strap pair at the die's west
edge, so that no strap stands in the broadcast's path (R25). The straps over
the channels and the east region keep the core grid's 37.8 um pitch. The
regions of the built floorplan are listed below, with the coordinates of
``build/top/final.def`` of release 1.4 (R46).

.. table:: Floorplan regions

   =============  =======================================  ==============================================
   Region         Place (um)                               Contents
   =============  =======================================  ==============================================
   die            3,225.60 x 1,777.44                      the whole block
   west region    x 0 to 122.88                            source and pose intake, distributor, plane
                                                           sequencer, broadcast registers, reset
                                                           synchronizer level with the lanes' middle,
                                                           APB file at the south-west corner
   lanes          x 122.88 to 2,885.76, y 15.54 to         u_lane0 at the south to u_lane3 at the north,
                  1,761.90, 22.68 um channels              all R0
   east region    x 2,885.76 to 3,225.60                   strip SRAM pairs level with their lanes (R90
                                                           column from x 2,895.84, R270 column from
                                                           x 3,101.76), strip writers and readout, strip
                                                           pins east
   =============  =======================================  ==============================================

Inside a lane the west 1,750 um hold the input registers, run control and
the homography evaluator. The east part holds the window SRAMs as a 2 x 2
block, the north row at R0 and the south row at MX, so that every pin faces
a central channel of about 140 um. The registered 128-bit read, the address
logic and the W gathers sit in that channel, and the output register column
on the lane's east edge. The SRAM's clock-to-output is 5.26 to 5.57 ns at the
slow corner, so the read register sits at the DOUT pins and the SRAM clock
pins are clocked early. As built, the window SRAMs' clock gates are fed from
the lane's clock pin by a chain of their own, and in R32 the SRAM clock pins
lead the registers' mean of 1.571 ns by 0.49 to 0.50 ns at the slow corner.
The 128 read registers are clocked one buffer late, at a mean of 1.718 ns,
which leaves the read path +0.329 ns at sign-off in R32. The lane's worst
setup path is then another one, +0.272 ns from ``lane_position[0]`` to
``u_win_addr.address_fill[0]``. In the east region each strip pair stands
upright beside its lane, one SRAM at R90 and one at R270, with their pins
facing a shared logic channel.

Lane signals use Metal1 to Metal5. The lane grid has Metal1 rails, Metal5
straps across the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are
the lane's supply pins. Top signals use up to TopMetal1, and TopMetal2 carries
the top's power, joined to the lanes' TopMetal1 pins. The 3% static IR drop
is shared as 2.0% inside a lane and 1.0% at the top. R32 measured 0.164% on
the lane's ``VDD`` and 0.311% on the top's, 0.475% together.

8.1 Broadcast repeaters
-----------------------

Every broadcast net runs from its register in the west region to the west
pins of the four lanes, and is routed on Metal4 to TopMetal1, the upright
layers of the top's signals. The repeater spacing is the delay-optimal one of
a repeated line, sqrt(2 R0 C0 / (r c)), where R0 C0 is 4.86 ps for
``sg13g2_buf_8`` at the slow corner (0.608 kOhm from its delay table and
8.0 fF of input) and r and c are the wire values of the slow corner. These
are the platform's values with resistance raised by 15% and capacitance by
20%, and for TopMetal1, which the platform's values leave out, the LEF's
sheet values over its 1.64 um width. The spacing of each layer is given
below.

.. table:: Repeater spacing at the slow corner

   ==========================  ==========  =========  ============
   Wire                        r (ohm/um)  c (fF/um)  Spacing (um)
   ==========================  ==========  =========  ============
   Metal4                      0.726       0.200      259
   Metal5                      0.787       0.103      347
   TopMetal1                   0.0147      0.133      2,229
   repair estimate, any layer  2.384       0.208      140
   ==========================  ==========  =========  ============

On TopMetal1 the spacing is longer than the way from any broadcast register
to the farthest lane pin, so each broadcast net has one ``sg13g2_buf_8``
beside its register, and the layout stops if a net reaches further than
2,000 um. The west region has about 50 TopMetal1 tracks for 158 broadcast
nets, however, and in R38 the router laid 65% of their wire on Metal4, 29%
on Metal5 and 6% on TopMetal1. A net that climbs the 1,327 um from the pin
of ``u_lane0`` to that of ``u_lane3`` on Metal4 would want five repeaters.

The trunks of the reset and scan-enable trees run east along the middle
channel with an ``sg13g2_buf_8`` every 300 um, about twice the spacing of
the repair estimate and under that of Metal5.

8.2 Placement repairs of other nets
-----------------------------------

The top's own rows and each of its regions must hold at most 70% of cells
after the placement repairs, with the spare cells counted, and the margin
to 70% must be at least the spread between trials of equal merit. The
repairs are counted by ``make repairs-top``, whose report breaks the class
of other nets down by region, by the step that added each repeater, by what
the net connects and by unit. On the release 1.3 netlist this class took
12,088 of the 26,487 um2 of repairs. The table below gives what those nets
connect.

.. table:: Other nets by what they connect, release 1.3 settings (um2)

   ====================================  =====  ========  =====  ======
   Nets                                  West   Channels  East   All
   ====================================  =====  ========  =====  ======
   logic of over 8 loads                 3,429  7         2,328  5,764
   logic of up to 8 loads                1,361  464       524    2,350
   SRAM data inputs (strip writers)      0      0         1,709  1,709
   scan ports to and from the lanes      1,134  0         69     1,203
   APB and other ports                   581    0         0      581
   SRAM data outputs (readout)           0      0         481    481
   ====================================  =====  ========  =====  ======

By step, 4,160 um2 were the planned logic trees of nets over 32 loads,
6,976 um2 design repair, 922 um2 port buffers and 29 um2 hold repair. Two
causes were found that a plan can remove.

* The router's design repair also cures crosstalk. It gives nets into
  blocks (SRAM and lane pins) edges well inside their slew limits, cuts long
  nets and buffers the wires over the lanes. No limit of this specification
  or of sign-off's checks asks for that margin. The cures are therefore
  kept only for the nets ahead of asynchronous reset pins, back to the
  registers and ports that start them, where a switching neighbour can flip
  a reset. Of these, the lanes' reset net and one net of the core reset
  synchronizer got 11 buffers, as in release 1.3. The planned reset trees
  are kept from every repair, as before.
* A planned tree over the loads of a net takes more buffers than fanout
  repair, which lets the driver keep some of its loads. Trees are kept for
  the nets of over 100 loads, the pose commit enable (511 loads) and three
  selects of 125 to 256 loads, where slew repair had built a chain of
  buffers in series. Nets of 33 to 100 loads, among them the 16 word
  selects of the strip readout with 68 loads each, are left to fanout
  repair.

The next table gives the repairs of the release 1.3 netlist with each
change alone and with both, as ``make repairs-top`` counts them.

.. table:: Placement repairs and rows after them

   =========================================  ===========  ======  ========  =====  =====
   Settings                                   Other nets   All     Own rows  West   East
   =========================================  ===========  ======  ========  =====  =====
   release 1.3                                12,088       26,487  69.9%     68.8%  69.6%
   trees over 100 loads only                  11,102       25,529  69.6%     68.8%  69.0%
   crosstalk cures ahead of resets only       8,829        22,912  68.9%     67.8%  69.0%
   both (release 1.4)                         7,953        22,063  68.6%     67.7%  68.4%
   =========================================  ===========  ======  ========  =====  =====

Both changes cut the repairs by 4,424 um2, the west region's cells by
2,275 um2, the east region's by 1,660 um2 and the channels' by 488 um2.
Carried through routing, the layout has 272,135 um2 of cells against
273,062 um2, the flow's final setup slack is +0.202 ns at the slow corner
and its hold slack +0.103 ns at the fast corner. The final global route had
no overflow and the router left no violation. The repairs after the
placement add more than before (the ECO stage 542 cells against 392), so
the routed cells fell by 927 um2 only.

Trials of equal merit are layouts of the same netlist and settings whose
global placement is drawn with another random seed. Of twelve draws, four
stopped at the broadcast check, because a broadcast register was placed
more than 2,000 um from its farthest lane pin. The eight others spread over
0.06 point in the own rows (68.61% to 68.68%), 0.22 point in the west
region (67.55% to 67.77%) and 0.10 point in the east (68.38% to 68.48%).
The margin is taken as 0.3 point, the larger of these and the spread of the
release 1.3 trials (R40). Up to 69.7%, the fullest draw leaves room for
3,616 um2 of spare cells in the own rows, 3,969 um2 in the west region and
1,794 um2 in the east region.

With the spare groups of section 8.3 in, the east region held 70.3% after
the placement repairs, over the ceiling, while the own rows held 69.9% and
the west region 68.4%. Its costliest nets were the east halves of the reset
tree (1,506 um2) and the scan-enable tree (1,299 um2), its 144 tie cells
(1,045 um2) and the strip port buffers (1,045 um2). Each net of logic took
at most 69 um2. Every tree leaf, tie and port buffer is bound by the cells'
fanout limit of 8, so the trees cannot have fewer leaves. The east trees'
two lowest levels are therefore built of inverters (``sg13g2_inv_1`` at the
leaves, ``sg13g2_inv_4`` above them), which keep the polarity and are a
quarter to two fifths smaller than the buffers they replace. Tie groups may
spread 200 um along an instance instead of 50 um, which fills the groups
along the SRAM edges. The table below gives the trials, each counted by
``make repairs-top`` on the same netlist and global placement.

.. table:: East region trials with the spare groups in

   ==========================================  ========  =====  =====  ==========
   Settings                                    Own rows  West   East   Fanout
   ==========================================  ========  =====  =====  ==========
   spare groups added                          69.9%     68.4%  70.3%  met
   leaves of 16 loads in both regions          69.0%     67.5%  69.5%  broken
   leaves of 16 loads in the east only         69.6%     68.4%  69.5%  broken
   east reset leaves on ``sg13g2_buf_1``,      69.8%     68.3%  70.1%  met
   ties over 200 um
   east inverter pairs, ties over 200 um       69.6%     68.4%  69.7%  met
   ==========================================  ========  =====  =====  ==========

The leaves of 16 loads gave the most, but the routed layout of the east
trial showed 66 nets over the fanout limit, and sign-off holds the limit. Tie groups of 16 pins
removed 10 ties only and break the same limit. The kept settings bring the
east region to 102,833 um2 of its 147,630 um2 of rows (69.66%). Carried
through routing, the layout has 274,423 um2 of cells against 281,247 um2
with the spare groups added. The flow's final setup slack at the slow
corner is -0.090 ns on an input path of ``u_src_intake`` through a hold
delay cell, against -0.059 ns on the same kind of path before the change,
and its hold slack at the fast corner is +0.092 ns against +0.108 ns. The
recovery slack fell from +1.20 ns to +0.56 ns. The final global route had
no overflow, the router left no violation and the repairs after routing
left no slew, capacitance or fanout violation. One east reset leaf drives
0.297 pF with a slew of 1.85 ns, against the cells' limits of 0.3 pF and
2.5 ns. Its eight loads, the ``first_write`` registers of the four strip
buffers among them, span 1,806 um, because the split of the loads by
halves leaves them in one group whatever cell drives it. The east region thus meets the 69.7% of the margin with no room to
spare, and the setup slack at the slow corner is not met.

With the east trees in, eight draws of the release layout's global
placement (seeds 2 to 9, R55) all passed the broadcast check and spread
over 0.20 point in the own rows (69.60% to 69.80%), 0.83 point in the west
region (68.33% to 69.16%) and 0.28 point in the east region (69.54% to
69.82%). The west region's spread comes from cells that the draws place
in the channels. Every draw holds every region under 70%, but the margin
taken as the largest spread is 0.83 point, so the 0.3-point margin no
longer holds, and the fullest east draw, which carries a tenth east spare
group, is 0.12 point over 69.7%.

The tree builder can hold the east trees' first-level groups to a span
(``tree_leaf_span``), which splits such a group. It is unset for the base,
and the W16 derivative sets it (section 12.6).

8.3 Spare cells
---------------

Both levels carry spare cells, so that a small change of function can be
made in the metal layers alone. A spare group holds what a change of a
counter, a flag or a read mux needs, and every group has the mix below. The
areas are the cells' outlines in the kit's LEF.

.. table:: Cells of a spare group

   ==================================  ======  ===================================  ==========
   Cell                                Count   Use in a change                      Area (um2)
   ==================================  ======  ===================================  ==========
   ``sg13g2_sdfrbpq_1``                2       counter bit, flag or pipeline stage  127.01
   ``sg13g2_nand2_1``                  2       decode and enable                    14.52
   ``sg13g2_nor2_1``                   2       decode and enable                    14.52
   ``sg13g2_inv_1``                    2       polarity                             10.89
   ``sg13g2_mux2_1``                   1       read mux bit or hold                 18.14
   ``sg13g2_xor2_1``                   1       counter bit                          14.52
   ``sg13g2_a21oi_1``                  1       set and clear of a flag              9.07
   ``sg13g2_o21ai_1``                  1       set and clear of a flag              9.07
   ``sg13g2_buf_2``                    1       a wire out to the reach              9.07
   ``sg13g2_tielo``, ``sg13g2_tiehi``  1 each  constants of the group's inputs      14.52
   group                               17                                           241.33
   ==================================  ======  ===================================  ==========

The flops are the scan flop with asynchronous reset that the scan swap
makes of most registers, and they are built like every other register. The
clock pin is on the domain's clock port (``clk``, or ``pclk`` in the APB
corner), the reset pin on the reset net of the nearest register of the same
domain, D on the group's tie-low and the scan enable on ``scan_en``. The
scan stitch puts them on the nearest chain of their domain, and the clock
tree, the planned reset and scan-enable trees and the repairs then treat
them as ordinary registers. A change rewires D and Q only. The logic cells'
inputs share the group's two tie cells, alternating between low and high,
and their outputs are open. The logic cells, the tie cells and the two tie
nets are ``dont_touch``, so that neither the tie planning of the top nor any
repair changes them. Every spare is named ``spare_REGION_N_CELL`` and its
tie nets ``spare_REGION_N_low`` and ``spare_REGION_N_high``.

A change wires a register's pin out to a group and back. Each leg of
150 um carries 31 fF on the repair estimate of section 8.1 (0.208 fF/um).
The weakest spare output (``sg13g2_inv_1``, about 4.3 kOhm at the slow
corner from its delay table) charges that in about 0.14 ns and the group's
``sg13g2_buf_2`` (2.2 kOhm) in 0.07 ns, and the wire's own r c L^2 / 2 adds
6 ps. A leg at 150 um thus costs about 2% of the 6.45 ns period, and a
change needs no repeater of its own. Groups counted as 1% of the top's
cells would leave strip writers up to 290 um from a group, where a leg
costs 0.28 ns. The reach is therefore 150 um at the top. The lane takes the
same reach, because its cells, wire values and clock are those of the top,
so that a leg costs a change there the same time, and the lane keeps more
setup slack than the top.

Groups are counted from the reach, not from a share of the area. After
global placement the layout takes the registers of each region and clock
domain and covers them by sweeps over candidate sites, the centres of the
registers on a 10 um grid. Each sweep takes the first register not yet
reached and, of the sites that reach it, the one after which the next open
register lies furthest along the sweep, as in covering points on a line.
Sites reach every register within the reach less a planning margin of
5 um, which the legalizer's moves of the group's cells use up, and each
group's rows are centred on its site. At the top
the held regions are the west region with the APB corner and the east
region, and the APB registers on ``pclk`` get groups of their own. The
capture registers of the lanes' outputs are counted beside the lane pins
where the legal placement puts them. The about 20 registers that placement
leaves in the channels between the lanes (broadcast and capture stages
beside the lanes' pins) are held to no group, and the report lists their
distance apart. The lane is one region, the same in all four instances
because it is hardened once.

A site reaches a disc of 145 um. The west region is 122.40 um wide, so one
site reaches 131 um up and down from its centre, and its 1,746 um of rows
need at least 7 groups. The east region's registers stand in a column about
120 um wide between the strip SRAM columns, from the die's south edge to
its north edge, with a few beside the lanes' east edge at the channel
mouths, which needs at least 7 groups. The APB corner needs one. In the
lane a site a quarter of the rows' 412 um height from an edge reaches 95 um
along the lane, so two rows of sites cover its logic, which is sparse
between the evaluator and the window SRAMs. The built levels hold the
groups below (R46).

.. table:: Spare groups as built

   ===========  ======  ==========  ===============================
   Region       Groups  Area (um2)  Farthest register (um)
   ===========  ======  ==========  ===============================
   top, west    7       1,689       144.1
   top, east    9       2,172       147.6
   top, APB     1       241         115.8
   top          17      4,102
   lane         19      4,585       147.0
   ===========  ======  ==========  ===============================

The sweep places two more groups in the east than the bound, for the
registers beside the lanes' east edge at the channel mouths. The spares
count as placed cells in the utilization of section 8. Each group of the
top takes 0.07% of its own rows (354,091 um2), and each group of a lane
0.03% of the lane's free area (727,749 um2).

The layout writes every spare's name, master, place, region and the nets
on its pins to ``build/LEVEL/reports/spares.rpt`` (``make spares``), with
the distance from each register to the nearest group of its domain. That
step fails if any register lies beyond the reach or a spare is not built
as above.

9. Clock tree and clock gating
==============================

``clk`` enters the west edge between ``u_lane1`` and ``u_lane2``. The top tree
feeds the west region, each lane's ``clk`` pin and, along the middle channel,
the east region. It is balanced to the insertion delay of the lanes' timing
views, so that the broadcast registers and the strip writers are clocked close
to the lane registers they talk to. ``pclk`` enters on the south edge and stays
in the APB corner.

A lane's timing view gives only its earliest and latest register, while the
lane budgets count from the mean clock arrival over the lane's flops. The
lane's build reports that mean after the lane's clock pin at each corner,
and the top reads the report at each build and delays each lane's ``clk``
pin until the top's registers of that lane's run credit and runs are
clocked just after the mean.

Clock gates with a test enable (``sg13g2_slgcp_1``) gate the lane pipeline
when no run is in flight, the SRAM ports when they are idle, and the APB
register banks.

9.1 Correlation with sign-off
-----------------------------

The layout flow repairs each level on its own wire estimates and extraction
and reports its routed slack with the router's timer. Sign-off extracts and
times the same layout again, one corner at a time. The flow's model is held
to sign-off's by the bounds below, taken on the 100 worst setup endpoints at
the slow corner and the 100 worst hold endpoints at the fast corner of each
level, with the extraction compared net by net on nets of 20 fF and more.

.. table:: Correlation bounds

   ==========================================================  ================
   Quantity                                                    Bound
   ==========================================================  ================
   flow's slack minus sign-off's, every endpoint               at most +20 ps
   flow's slack minus sign-off's, register endpoints           at least -50 ps
   extracted capacitance, median ratio to sign-off's           within 3%
   extracted resistance, median ratio to sign-off's            within 2%
   placed and global-route estimates, median ratios            within 25%
   ==========================================================  ================

An optimistic flow passes a layout that sign-off then fails, so the flow may
read at most 20 ps more slack than sign-off, less than the 0.05 ns that the
repairs keep in hand. A pessimistic flow costs only repair area. At 50 ps,
the top's setup repair margin, the pessimism can at most double the margin
that the top's repairs keep and add half to the lane's.

The bound holds only while both timers read the same parasitics alike. By
default the router's timer takes the inputs of a gate that carry one signal
as switching together and adds delay for it, which sign-off's timer never
does. On the lane of release 1.3 that was 23 ps of the 50.4 ps by which
``u_win_addr.address_fill[0]`` read below sign-off in R37. From the clock
tree to the final report the flow therefore times every input of a gate on
its own, as sign-off does, and the pessimism that remains comes from the
extraction, which reads slightly more capacitance than sign-off's on small
nets and clock nets (R43).

The flow's extraction adds a capacitance per via cut and per micron of
Metal4, fitted net by net against sign-off's SPEF (R37). Metal4 reads low
only where signal wires of Metal5 run above it, which is half of the lane's
Metal4 but a quarter of the top's, so each level has its own Metal4 term,
0.010 fF per micron in the lane and 0.002 at the top (R43).

Output ports are held to the optimism bound alone, because the router's
timer counts a port budget's reference register at its early clock arrival
where sign-off counts its late one, which reads up to 0.08 ns lower on the
lane's outputs (R37).

10. Size
========

The estimates are about 27,000 cells per lane and 20,000 at the top, about
128,000 in all, with 24 SRAMs. Cells are counted at the first synthesis, and
W is then set to the legal value whose total comes nearest 128,000.

As built at W = 8 in R32, the levels hold the cells below, with the 24
SRAMs besides. The routed counts are the standard cells of the final layout,
fillers aside, and include the clock trees and the cells that the layout's
repairs added.

.. table:: Cells as built, R32

   =========================  =========  =======
   Level                      Synthesis  Routed
   =========================  =========  =======
   ``pwu_lane``, each         35,243     39,693
   ``pwu_top``, own cells     9,953      16,067
   whole, four lanes and top  150,925    174,839
   =========================  =========  =======

The size of the W16 derivative is given in section 12.7.

11. Revision 02h
================

Release 1.5 changes the top to revision 02h in the metal layers alone. The
base is release 1.4 (revision 01h), whose RTL, scripts and testbench stay as
they are, so that ``make`` rebuilds its routed database. The change is made
on that database with the top's spare cells (section 8.3). The lanes and
their layout are unchanged.

11.1 Function
-------------

Two fields change. ``ID[15:8]`` reads 02h, so ``ID`` reads 0x5057_0208.
``STATUS[4]`` (``stalled``) is a core-side flag, which is set at the first
edge of ``clk`` at which some quarter holds back a run credit for lack of
strip space, and which only the core reset clears. A quarter holds back a
credit when its owed credits, counting a run captured in that cycle, are
not zero while its unpromised space is zero (section 5.4), which is the
cycle in which the credit gate would give a credit but for the space::

   credit_held = (owed + capture_valid != 0) && (space == 0)
   stalled     <= stalled || credit_held[0] || ... || credit_held[3]

The RTL change is ``eco/rtl.patch``. The flag is a register of the top,
beside the strip buffers, and enters the register file's core-side read mux
as bit 4 of ``STATUS``, so it crosses to ``pclk`` in ``read_hold`` as the
other bits of ``STATUS`` do. At full serializer rate a strip leaves in 250
cycles while its lane fills the other in 1,000, so no credit is held back.
The integration notes give what the bit shows and its value at the paces of
the serializer drain run.

11.2 Change list
----------------

No tool computes the change, and a synthesis of the patched RTL rebuilds
the read data cones with nets that the base lacks, so its gates cannot be
mapped onto the base one for one. The change is therefore written by hand
as a gate-level list against the base's routed netlist
(``eco/revision_02h.list``). Each base net that it taps is recorded with its
driver, and the script that applies it stops if any driver, spare or pin
differs from the list. Three next-state terms of the base are changed, each
by an exact identity, so that every other value of the base is kept:

- ``apb_prdata[8]``: the base loads 1 for an ID read. The ID load term
  (``_06101_``, low when an ID read is loaded) selects the group's tie-low in
  place of the base's next state, by the APB group's MUX2.
- ``apb_prdata[9]``: the base loads 0 for an ID read. The next state is
  ORed with the ID load term, by an inverter and a NAND2.
- ``read_hold[4]``: the base's last gate computes ~(A & B & C) and reads 0
  for ``STATUS``. Its input C (``_06292_``), which is off the critical
  path, is ANDed with "not a capture of ``STATUS`` while ``stalled`` is 1" by
  a NAND2, an OAI21 and an inverter of the west group next to it. The late
  input B keeps its path, which a gate after the base's would have cut to
  +0.001 ns at the slow corner.

Each quarter's held credit is taken from its credit gate, whose OAI21
computes ~((A1 | A2) & B1): A1 | A2 is the owed term and B1 the space term.
Two NOR gates give (A1 | A2) & ~B1. Two NOR-type gates and two MUX2 gates
combine the quarters, and an inverter and a NAND2 give the flag's next
state. The flag is the first spare flop of the east group beside quarter 0,
already on ``clk``, on the core reset tree and on a chain, so only its D and
Q are wired. Its buffer drives the flag across the top to the west group
beside the register file. The spares used are below.

.. table:: Spares used by revision 02h

   ================  ============================================================  =====
   Group             Cells and use                                                 Cells
   ================  ============================================================  =====
   ``spare_apb_0``   MUX2, INV and NAND2 for ID bits 8 and 9                       3
   ``spare_west_1``  NAND2, OAI21 and INV for ``STATUS[4]`` into ``read_hold``     3
   ``spare_east_2``  2 NOR2 for quarter 0, MUX2, INV, NAND2 and a flop for the     7
                     flag, BUF_2 for the flag across the top
   ``spare_east_4``  2 NOR2 for quarter 1, MUX2 for quarters 1 to 3                3
   ``spare_east_5``  NOR2 for quarters 2 and 3                                     1
   ``spare_east_6``  2 NOR2 for quarter 2, OAI21 and AOI21 as NOR2 for quarter 3   4
   all                                                                             21
   ================  ============================================================  =====

The OAI21 and AOI21 of ``spare_east_6`` act as NOR2 with one input moved to
the group's tie-high. Every used cell stays ``dont_touch`` after its edit.

11.3 Resets and scan
--------------------

Every new gate is combinational and lies between registers of one domain:
the ID gates between the APB inputs and APB-side registers and
``apb_prdata`` (``pclk``, APB reset), the credit and flag gates between the
strip buffers' registers and the flag (``clk``, core reset), and the read
gates between the flag, ``read_select``, the read handshake and
``read_hold[4]`` (``clk``, core reset). No gate reaches a clock, reset or
scan pin, so the clock tree, the reset trees and the chains are those of
the base. The cases below follow.

- Core reset alone. The flag and every strip buffer register are cleared.
  With ``owed`` 0, ``capture_valid`` 0 and ``space`` at 2 x 1,000 - 32, no
  quarter holds a credit, so the flag's next state is 0. ``read_hold`` and
  the ``clk`` stages of the read handshake are cleared, and a read of
  ``STATUS`` is answered as in section 6. ID gates have no core-side input,
  and ``ID`` reads 0x5057_0208 during the reset.
- APB reset alone. ``apb_prdata`` is cleared, and the ID gates reach it only
  through its D input. The flag, on the core reset, keeps its value, so
  ``STATUS[4]`` reads the same after the APB reset as before it.
- Scan shift. ``scan_en`` selects each flop's scan input, so the new gates
  reach no flop. The flag shifts on its chain like any register, and its
  new loads (an inverter and a buffer) take no part in the chain. Resets are
  held inactive by ``scan_mode`` as in the base.
- First cycle after the core reset. Every input of the credit gates is at
  its reset value, so ``stalled`` stays 0, and a ``STATUS`` read in that
  cycle reads 0 in bit 4 once its handshake completes.
- First cycle after the APB reset. ``apb_prdata`` loads from the decode of
  the transfer as in the base, so an ID read in that cycle returns
  0x5057_0208.

11.4 Route and masks
--------------------

Only the 51 nets whose pins the list changes lose their wires, and they are
routed again on the routed base with every other wire, cell and fill cell
kept. The count is the ceiling that sign-off holds: 20 new nets (one for
each used logic cell's output), 18 tapped base nets, the tie nets of the six
groups used (12) and the flag's output, which gains two loads. The route
is held below TopMetal1 first, and it needed no more. The flag's net runs
about 3,000 um in the channel between lanes 0 and 1 on Metal5, and every
other changed net is within its group's reach. TopMetal1, TopMetal2 and
their vias are therefore held in sign-off's ``[frozen]`` table with the
base's ports, pins, pin order, outline, placement, clock tree and base
layers.

The changed masks are counted against the base's GDS by layer
(``make mask-changes``), which also fails on any change of a cell, a placed
instance or a layer outside Metal1 to Metal5 and their vias. Metal1 to
Metal5 and Via1 to Via4 change, 9 masks, where Metal1 and Via1 take the
landings on the spare cells' pins.

12. W16 derivative
==================

Release 1.6 adds a derivative of the block at the planned run width, W = 16,
and release 1.7 gives it the function of revision 04h (sections 13 and 14).
A plane takes about 16,000 cycles instead of 32,000, and each lane holds
more cells. The base stays as released. It is
built at W = 8 by the rule of section 10, its revisions 01h and 02h keep
building from their own sources, and ``make base-same`` holds their DEF and
GDS to the SHA-256 sums of release 1.5.

12.1 Names and build
--------------------

The derivative keeps the module and instance names of the base and takes
sign-off level names of its own, as listed below.

.. table:: Base and derivative

   =====================  =====================================  ==========================================
   Item                   Base, releases 1.4 to 1.7              W16 derivative
   =====================  =====================================  ==========================================
   sign-off levels        ``pwu_lane``, ``pwu_top``,             ``pwu_lane_w16``, ``pwu_top_w16``
                          ``pwu_top_02h``, ``pwu_top_03h``,
                          ``pwu_top_04h``
   configurations         ``signoff/pwu_lane.toml``,             ``signoff/pwu_lane_w16.toml``,
                          ``signoff/pwu_top.toml`` and one for   ``signoff/pwu_top_w16.toml``
                          each revision of the top
   modules, instances     ``pwu_lane``, ``pwu_top``,             the same
                          ``u_lane0`` to ``u_lane3``
   ``RUN_WIDTH``          8                                      16, set in a build copy of ``pwu_pkg``
   function and ``ID``    01h (0x5057_0108), 02h (0x5057_0208),  04h, 0x5057_0410
                          03h (0x5057_0308), 04h (0x5057_0408)
   RTL                    ``rtl/``, ``eco/rtl.patch`` for 02h,   ``rtl/`` with ``eco/rtl.patch``,
                          ``eco/rtl_03h.patch`` for 03h and      ``eco/rtl_03h.patch`` and
                          ``eco/rtl_04h.patch`` for 04h          ``eco/rtl_04h.patch``
   testbench              locked, ``eco/bench.patch`` for 02h,   locked, with ``eco/bench.patch``,
                          ``eco/bench_03h.patch`` for 03h and    ``eco/bench_03h.patch``,
                          ``eco/bench_04h.patch`` for 04h        ``eco/bench_04h.patch`` and then
                                                                 ``w16/bench.patch``
   cases                  ``tests/cases``                        ``tests/cases_w16``
   limits                 locked                                 locked, copied unchanged from the base
   =====================  =====================================  ==========================================

``make w16-tree`` copies the project into a build tree
(``build/w16/tree``), applies ``eco/rtl.patch``, ``eco/bench.patch``,
``eco/rtl_03h.patch``, ``eco/bench_03h.patch``, ``eco/rtl_04h.patch``,
``eco/bench_04h.patch`` and ``w16/bench.patch`` there and sets
``RUN_WIDTH`` to 16 in the copy's package. ``eco/formal_03h.patch``
adds revision 03h's new synchronizer wrapper to the file lists of the
project's proofs that read the register file. Every rule of the base then runs in that tree unchanged and writes
its files under ``build/w16``. The derivative's own layout settings, in
``w16/flow/lane.tcl`` and ``w16/flow/top.tcl``, are appended to the copy's
flow configuration (section 12.6). No RTL change was needed at W = 16, so
there is no ``w16/rtl.patch``. ``ID`` reads 0x5057_0410 (revision 04h, run
width 10h), ``STATUS[4]`` (``stalled``) works as section 11.1 gives, and
the register file's crossings are those of sections 13 and 14.

The locked testbench derives its figures from the run width that it reads
in ``ID``, except for one floor in its ``boundary_reset`` run. That run
holds quarter 3 and requires the next plane's first strip word at least
2,000 cycles after the release, which is two strips of 1,000 runs at W = 8
but four strips at W = 16. ``w16/bench.patch`` gives the floor as
2 x 25 x 320 / W cycles (2,000 at W = 8, 1,000 at W = 16) and changes
nothing else (design review, finding DR-28). In R51 the patched run saw the
first words 1,282, 1,283 and 1,283 cycles after the releases, the patched
bench at W = 8 gave the figures of revision 02h's bench (``make
w16-bench-w8``), and the unpatched floor failed at W = 16 on the floor alone
(``make w16-floor-locked``). The derivative's testbench passed all 13 runs
on its RTL (``make w16-sim``, R51).

The W = 16 cases are in ``tests/cases_w16``. The locked generator reads the
run width from the package two folders above itself and writes only into
its own folder, so ``make w16-cases`` runs it in a copied tree with the
W = 16 package and copies its output there. ``make w16-cases-check`` runs
it again and compares the result with the committed cases byte for byte
(design review, finding DR-30). In the build tree the model's tests give 34
passes and one failure, ``test_default_width_is_package_width``, because
the locked model's default run width is 8 (R51). ``make w16-model`` accepts
that failure alone.

12.2 Latency
------------

At W = 16 the first 32-bit strip word takes two runs, so word assembly
takes one cycle instead of three and the table of section 7 gives 29
cycles. The W = 16 column of that table is below.

.. table:: Latency at W = 16

   ================================================  ======
   Step                                              Cycles
   ================================================  ======
   pose input register and commit                    2
   plane start, top launch and lane capture          2
   run issue                                         1
   first run's Dn                                    1
   reciprocal                                        8
   first run's Nu and Nv, beside the reciprocal      3
   products and differences                          3
   forward-difference offsets                        1
   window address and bank select                    1
   SRAM read and read register                       2
   gather                                            1
   lane output register and top capture              2
   word assembly (second run of the first word)      1
   strip SRAM write                                  1
   total                                             29
   reserve                                           3
   ================================================  ======

The latency run measured 29 cycles at W = 16 (R51), against the limit of
32. No stage was added for the gathers or the expansion (section 12.5), so
the 3 cycles of reserve are unused.

12.3 Throughput
---------------

A lane makes 16 output bits a run, so a plane is 16,000 runs a lane
(320 columns x 800 rows / 16) at one run a cycle. The throughput goal holds
plane_cycles x run_width to at most 258,560, which allows 16,160 cycles a
plane at W = 16. The plane gap and every other wait may therefore cost at
most about 160 cycles a plane.

A source plane is 16,000 beats, and the intake takes at most one beat a
cycle. A lane spends 20 cycles on an output row (320 / 16), the same as the
20 beats of a source row. The window's lead over the lanes is therefore
built only before the first plane and in the plane gaps, and a cycle lost
on the source path (intake, distributor or window write, at a row end or a
plane boundary) is lost from the plane. One lost cycle a row would cost 800
cycles a plane, so the source path must take a beat in every cycle of the
workload. The workload run measured 16,003 cycles a plane (R51), so
plane_cycles x run_width is 256,048.

12.4 Strip fill and serializer pace
-----------------------------------

A lane fills a 25-row strip of 250 words in about 500 cycles
(25 x 320 / 16), two runs to a word. A serializer at full rate drains a
strip in 250 cycles, so the ping-pong pair keeps up with the lane. Full
rate needs each serializer to take a strip's 250 words within the fill time
less about 40 cycles of turnaround (section 5.4), that is
25 x 320 / W - 40 cycles. This is 460 cycles at W = 16, a pace of 25/46,
against 960 cycles and 25/96 at W = 8. The drain check derives the needed
pace from the run width, and its paces bracket both that pace and the
points where plane time starts to be lost and where ``STATUS.stalled``
first sets (design review, finding DR-29). The measured table is in
section 16.3 of the integration notes.

12.5 Gather and expansion timing
--------------------------------

At W = 16 the registered 128-bit window read fans out to sixteen two-row
gathers, twice the load of W = 8, and the forward-difference expansion
produces sixteen positions a run. The read register could have been
duplicated so that each copy served eight gathers, but this was not needed.
The lane's first placed timing, at the slow corner with scan flops, clock
gates, OCV and uncertainty, had +0.107 ns of setup slack, and +0.333 ns
once the channel between the SRAM rows was capped (section 12.6). The
routed lane reached +0.201 ns of setup and +0.092 ns of hold slack in the
flow's final report (R52). The derivative therefore has no RTL change and
no added stage.

12.6 Floorplan and outline
--------------------------

The outline below is the derivative's frozen outline. The lane keeps its
height of 419.58 um, which the window SRAM block and its channel set, and
its width follows its netlist with scan at the 62% start. The top's own
rows start at 64%, and as in section 8 only the west region's width follows
from that, because the lane stack and the strip SRAM pairs fix the rest.
The figures below are those of the lane's layout in R52 and the top's in
R53, before the top took revision 03h's register file.

.. table:: Outline of the derivative

   ======================  ======================  ======================
   Figure                  Lane                    Top
   ======================  ======================  ======================
   cells with scan         571,618 um2             225,916 um2 (own)
   free area               922,156 um2             353,242 um2 (own rows)
   start utilization       62%                     64%
   die (um)                3,234.72 x 419.58       3,696.96 x 1,777.44
   die area                1,357,224 um2           6,571,125 um2
   ======================  ======================  ======================

At the top the west region is 122.40 um wide, the east region 339.84 um and
each channel between the lanes 22.68 um, within the 50 um allowed. The die
has an aspect ratio of 2.08 and stays within 7,000,000 um2.

The sixteen gathers and the expansion sit in the lane's channel between the
SRAM rows, where the first global route overflowed by 18 tracks (R52). A
partial placement blockage therefore caps the channel at 55% (setting
``sram_channel_density``, unset at W = 8), and Metal2 holds back 0.60 of
its capacity at global route instead of the base lane's 0.65.

The top's final global route needed two settings of the derivative's own
(R53). Metal2 holds back 0.20 instead of 0.30, because the west die edge
beside the source pins kept 2 to 7 tracks over, where the broadcast, the
clock and reset trees and the pins' own wires climb the west region. The
east reset and scan-enable trees hold each leaf group to 150 um (setting
``tree_leaf_span``). Placement leaves a few credit registers of the strip
buffers in the channels between the lanes, 1 to 2 mm west of their strips,
and a leaf inverter that took one of them with seven loads at the strips
drove 0.36 pF at 2.2 ns of slew and missed recovery by 1.1 ns at global
route.

Revision 03h's register file holds 35 registers without reset, and
revision 04h's 37, whose reset pins are tied high. The top's ties stand
beside their loads, one group per instance, so the 35 took 35 tie cells
(255 um2) and the own rows to 70.02% after the placement repairs. At the
derivative's top, standard cells in one 50 um square share a tie (setting
``tie_cell_span``, unset at W = 8), which took the top from 165 ties to 135
(R56), and 135 again with revision 04h (R58).

After the placement repairs the top's own rows hold 69.8%, the west region
68.6% and the east region 69.3% (R58, revision 04h). Eight placement draws
with the final trees on revision 04h's netlist (seeds 2 to 9) hold every
region under 70%, at most 69.90% in the own rows, 69.07% in the west and
69.82% in the east, and spread over 0.09 point in the own rows, 0.56 in
the west region and 1.29 in the east (R58). On the netlist before revision
03h two of eight draws had put the east region at 70.08% and 70.09% (R54).
The outline thus meets the 70% ceiling in every draw, with a margin of
0.10 point in the own rows, less than the spread of the regions. A wider
east region would take the top's start below 64%.

12.7 Size
---------

Synthesis with the Liberty that sign-off reads gave the cells below, with
the 24 SRAMs besides (R52, R53).

.. table:: Cells of the derivative after synthesis

   ===========================  =======
   Level                        Cells
   ===========================  =======
   ``pwu_lane``, each           43,107
   ``pwu_top``, own cells       9,993
   whole, four lanes and top    182,421
   ===========================  =======

The lane's cells take 529,968 um2, against 33,206 cells and 415,236 um2 in
the base lane, which is about 30% more cells and 28% more area. The whole is
well above the estimate of about 128,000 cells in section 10. The planned
size of the derivative is its measured size, neither padded nor cut. Its
limits are the locked limits, copied unchanged from the base, so their cell
ceilings are the base's. The sign-off results of both levels are in the run
records.

13. Revision 03h
================

Release 1.6 changes the top to revision 03h in the metal layers alone, on
revision 02h's routed database, as revision 02h was made on 01h (section
11). The W16 derivative carries the same RTL change in its own layout
(section 12). The lanes are unchanged.

13.1 Function
-------------

Four registers of the register file were read across reset domains in the
cycle in which the other domain's reset could change them. In revisions
01h and 02h the core reset cleared the core-in-reset flag at once, and the
decode, the read handshake and the configuration start took the flag through
logic of different depth, so that one ``pclk`` edge could leave some of them
with the old value and some with the new. The core reset also cleared
``read_hold`` while ``pclk`` could be loading it into ``apb_prdata``, and
the APB reset cleared ``cfg_data`` while ``clk`` could be loading it into
the staging registers. Revision 03h changes the four as below, and ``ID``
reads 03h in bits 15:8.

.. table:: Registers changed by revision 03h

   ============================  ============================  ==============================================
   Register                      Revisions 01h and 02h         Revision 03h
   ============================  ============================  ==============================================
   core-in-reset flag, stage 2   cleared by the core reset     no reset. It takes stage 1 at every ``pclk``
                                                               edge, so it changes at ``pclk`` edges alone
   ``read_hold[31:0]``           cleared by the core reset     no reset. Loaded only for a read request
   ``cfg_data[1:0]``             cleared by the APB reset      no reset. Loaded only at a configuration start
   ``ID[15:8]``                  01h, 02h                      03h
   ============================  ============================  ==============================================

The RTL change is ``eco/rtl_03h.patch``, applied after ``eco/rtl.patch``.
The flag's two stages become a wrapper of their own,
``pwu_reset_flag_sync``, whose first stage the core reset clears and whose
second has no reset. The second stage follows the first at every ``pclk``
edge, the APB reset's included, because ``pclk`` runs while that reset
lasts.

13.2 Cases
----------

The flag takes a core reset's assertion at the first ``pclk`` edge after it,
or at the next when the assertion falls within the setup time of that edge,
and holds it for a whole ``pclk`` cycle before any register reads it. Every
register of the APB side then reads one value. The cases that follow are
those of every revision where the table does not name one.

.. table:: Core reset assertion and the APB side

   ================================================  ===============================================================
   Access                                            Outcome in revisions 03h and 04h and the W16 derivative
   ================================================  ===============================================================
   core-side read waiting for its acknowledge        completes with ``apb_pslverr`` and 0, two edges after the flag's
                                                     edge at the latest, which is within three ``pclk`` cycles of the
                                                     assertion (one edge more for an assertion in the setup time)
   core-side read whose acknowledge is taken at      completes with the value read before the assertion, which
   the flag's edge                                   ``read_hold`` keeps (revision 03h: section 14.1)
   core-side read decoded at the flag's edge         waits, and fails as the first row one edge later
   core-side write decoded at the flag's edge        completes without ``apb_pslverr`` and has no effect, as every
                                                     core-side write
   core-side access decoded after the flag's edge    completes in its first access cycle with ``apb_pslverr`` and 0
   configuration start at the flag's edge            the request, ``cfg_data`` and ``cfg_dirty`` all take it, and
                                                     the configuration is sent again after the release
   ================================================  ===============================================================

An APB reset that asserts while ``clk`` loads the staging registers leaves
``cfg_data`` as it was, so the staging registers take the value of the
transfer in flight, which is a value written to ``CTRL``. After the release
the APB side sends the default configuration as before. The release of
either reset is unchanged, and so is every other crossing.

13.3 Change list
----------------

The change is ``eco/revision_03h.list``, written by hand against revision
02h's routed netlist in the line format of section 11.2 and applied by the
same script. It re-drives 36 pins and uses no spare cell:

- The reset pins of the flag's second stage, ``cfg_data[1:0]`` and
  ``read_hold[31:0]`` move from the reset tree's leaves to the high tie of
  the nearest spare group (``spare_apb_0`` 7 pins, ``spare_west_0`` 19,
  ``spare_west_1`` 9). A scan flop with its reset pin held high is a
  register without reset, which is what the RTL gives.
- ``apb_prdata[8]`` takes the base's next-state net (``_06133_``) again,
  which loads 1 for an ID read. The APB group's MUX2 that revision 02h put
  in its place keeps its inputs and leaves its output open.

The 26 nets whose pins change (21 reset tree leaves, three spare ties and
the two nets of ID bit 8) are routed again on revision 02h's database on
Metal2 to Metal5 with every other wire, cell and fill cell kept. The
longest is ``spare_west_0_high`` at 390 um (R56). Metal1 to Metal4 and Via1
to Via3 change, 7 masks (``make mask-changes-03h`` against revision 02h).
The clock tree, the chains and every cell are those of revision 02h, and the
reset trees lose 35 loads.

13.4 Tests
----------

The locked testbench runs on revision 03h's RTL with ``eco/bench_03h.patch``,
which reads the new ``ID`` and changes nothing else. A zero-delay run cannot
show the fault, because each register then takes the same value. The
reset-crossing test (``make reset-crossing``) therefore runs the register
file's netlist with a delay of its own on each register's input and sweeps
each reset's assertion across the cycles of a core-side read, a
configuration start and a configuration load, and short core reset pulses
across a read whose counters the reset clears. In these scenarios (A to D)
it fails on revision 02h's RTL (``make reset-crossing-broken``) and passes
on revision 03h's. Section 14.3 gives the scenarios that revision 03h
fails. Without a reset on ``read_hold``, a ``read_request``
synchronizer whose second stage kept its value through a short core reset
would reload ``read_hold`` after the reset and return that value, which
``make reset-crossing-mutant`` shows. Equivalence of the changed netlist with revision 03h's
RTL, sign-off with a ``[frozen]`` table against revision 02h, the scan
flush, the reset X-check and the flat run are as for revision 02h (R56).

14. Revision 04h
================

Release 1.7 changes the top to revision 04h in the metal layers alone, on
revision 03h's routed database, as revision 03h was made on 02h (section
13). The W16 derivative carries the same RTL change in its own layout
(section 12). The lanes are unchanged.

14.1 Function
-------------

In revision 03h the ``clk`` half of the read handshake,
``u_read_request_sync`` and ``read_ack``, is cleared by the core reset,
while ``read_request``, a ``pclk`` register, stays high for a read that is
waiting. After the release the ``clk`` half takes the request as a new one,
sets ``read_ack`` again and loads ``read_hold`` with the value after the
reset. The release comes on the second ``clk`` edge after the assertion at
the earliest, the synchronizer takes the request at the next two edges and
``read_hold`` is loaded at the edge after, so the load comes at least four
``clk`` periods (25.8 ns) after the assertion. With a
longer ``pclk`` period, or with ``pclk`` stopped during the reset, it can
come before the flag's edge, where ``pclk`` takes ``read_hold`` under the
acknowledge that it took before the reset, so the read completes without
``apb_pslverr`` with the value after the reset, or with a mix of bits when
the load falls in the setup time of that edge. Revision 04h changes the
registers below, and ``ID`` reads 04h in bits 15:8.

.. table:: Registers changed by revision 04h

   ==============================  ============================  ==============================================
   Register                        Revision 03h                  Revision 04h
   ==============================  ============================  ==============================================
   ``u_read_request_sync``, both   cleared by the core reset     no reset. After a core reset it gives
   stages                                                        ``read_request``'s level, not a rising edge
   ``read_armed``                  none                          cleared by the core reset, set once the
                                                                 synchronized request is low. The request
                                                                 reaches ``read_ack`` and ``read_hold`` only
                                                                 while it is set
   ``ID[15:8]``                    03h                           04h
   ==============================  ============================  ==============================================

The RTL change is ``eco/rtl_04h.patch``, applied after
``eco/rtl_03h.patch``::

   read_armed         <= read_armed || !read_request_clk      (cleared by the core reset)
   read_request_armed  = read_request_clk && read_armed

``read_ack`` and the load of ``read_hold`` take ``read_request_armed`` in
place of ``read_request_clk``. A request that was high at any time during a
core reset is therefore never answered, and ``read_hold`` keeps the value
that the last acknowledge before the reset carried until ``pclk`` has taken
it or failed the read. Both cases of the first rows of section 13.2 then
hold at every ``pclk`` frequency, with ``pclk`` stopped and restarted, and
for every reset length: a waiting read completes with ``apb_pslverr`` and
0, or with the value read before the assertion. Every other outcome of
section 13.2, the wait states and the three-cycle bound are unchanged. The
configuration handshake keeps its resets. A configuration request still
high after a core reset is taken again and stages ``cfg_data``, which
``pclk`` holds while the request is high, so the staging registers take the
configuration that was being sent.

The two stages without reset take ``read_request`` at every ``clk`` edge.
The APB reset holds ``read_request`` at 0 and no read is raised before the
flag shows the core running, so both stages are 0 two ``clk`` edges after
``clk`` starts, before the core reset can release, and ``read_armed`` is set
at the first ``clk`` edge after the release. In scan shift the two stages
are on the chains as before, and ``scan_mode`` holds the resets inactive.

14.2 Change list
----------------

The change is ``eco/revision_04h.list``, written by hand against revision
03h's routed netlist in the line format of section 11.2 and applied by the
same script. It uses seven spare cells and re-drives seven pins:

- ``read_armed`` is ``spare_west_0_flop_0``, a ``clk`` flop on the core
  reset tree and on its chain, about 110 um north of the register file's
  read handshake. Its D takes NAND2(``read_armed_n``, ``read_request_clk``)
  and an inverter gives ``read_armed_n``. A second NAND2 and inverter of the
  same group give ``read_request_armed``, which re-drives the D pin of
  ``read_ack`` and the NAND2B that forms the load term of ``read_hold``.
  The synchronizer's output stays on its chain.
- The reset pins of both stages of ``u_read_request_sync`` move from the
  reset tree's leaf to the high tie of ``spare_apb_0``.
- ``ID[15:8]`` goes from 03h to 04h. ``apb_prdata[8]`` takes revision 02h's
  MUX2 output again, which clears the bit in an ID read, and
  ``apb_prdata[9]`` the base's next-state net, which holds 0 there. An
  inverter and a NAND2 of ``spare_apb_0`` set ``apb_prdata[10]`` in an ID
  read from the ID load term, as revision 02h set bit 9.

The 19 nets whose pins change (six new, seven tapped, the reset leaf and
five spare ties) are routed again on revision 03h's database on Metal2 to
Metal5 with every other wire, cell and fill cell kept. The longest is
``spare_west_0_high`` at 382 um, and ``read_request_armed`` runs 132 um
(R58). Metal1 to Metal5 and Via1 to Via4 change, 9 masks (``make
mask-changes-04h`` against revision 03h). No cell is added, removed, moved
or resized, and the clock tree and the chains are those of revision 03h.

14.3 Tests
----------

The locked testbench runs on revision 04h's RTL with
``eco/bench_04h.patch``, which reads the new ``ID`` and changes nothing
else. The reset crossing test of section 13.4 also sweeps short core reset
pulses across a read with ``pclk`` at 40, 32.25 and 97.3 ns (scenarios E to
G), and stops ``pclk`` at four points of a read while a core reset of 2 to
23 ``clk`` cycles comes and goes (H to K). A completion without
``apb_pslverr`` whose value is not the one before the reset is a finding.
Revision 03h gives 40,737 of them in E, F, G and K (``make
reset-crossing-broken-03h``), and revision 04h and the W16 derivative's RTL
give none in any scenario (R58). Equivalence of the changed netlist with
revision 04h's RTL, sign-off with a ``[frozen]`` table against revision
03h, the scan flush, the reset X-check and the flat run are as for revision
03h (R58).
