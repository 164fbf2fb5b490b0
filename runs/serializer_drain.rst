.. ----------------------------------------------------------------------------
.. serializer_drain.rst    plane period against strip serializer duty
.. ----------------------------------------------------------------------------

===========================================
Plane period against serializer duty
===========================================

1. Run
======

A strip pair refills only after its last strip has drained, so a slow
serializer slows every plane once it takes longer to drain a strip than the
lanes take to fill the next. At W = 8 a strip fills in 1,000 cycles, and the
integration notes ask each serializer to take a strip's 250 words within
about 960 cycles.

The testbench can pace the strip buses only at one ready cycle in two. The
runs therefore use ``tests/drain/pwu_drain_tb.sv``, which instantiates the
testbench unchanged and forces every ``stripN_tready`` high in READY of every
PACE cycles, spread evenly. Each point is the workload run (ten planes, RTL,
``clk`` at 6.45 ns) with all of the testbench's checks, and its
``plane_cycles`` figure, the longest interval between the first words of
consecutive planes 1 to 9 on any quarter. The target ``make
serializer-drain`` runs the table below and fails when the plane period at
25/96 (250 words in 960 cycles) is more than 8 cycles over the full-rate
period, or when any run does not end with ``BENCH PASS``.

2. Results
==========

The duty below is the fraction of cycles in which the serializers were
ready, counted by the pacing module. Every run ended with ``BENCH PASS``,
with 80,000 words compared on each quarter.

.. table:: Plane period by serializer duty, W = 8

   ==========  ======  ================  ============  ============
   Pace        Duty    Drain of a strip  Plane cycles  Against full
                       (cycles)                        rate
   ==========  ======  ================  ============  ============
   1/1         1.000   250               32,002        0
   1/2         0.500   500               32,002        0
   1/3         0.333   750               32,004        +2
   25/96       0.260   960               32,003        +1
   127/500     0.254   984               32,004        +2
   253/1000    0.253   988               32,064        +62
   63/250      0.252   992               32,127        +125
   251/1000    0.251   996               32,192        +190
   1/4         0.250   1,000             32,256        +254
   6/25        0.240   1,042             33,334        +1,332
   1/5         0.200   1,250             40,000        +7,998
   1/8         0.125   2,000             64,000        +31,998
   ==========  ======  ================  ============  ============

The testbench's own backpressure run, with the same pacing forced, gave
``paced_plane_cycles`` of 32,002 at 1/2, 32,256 at 1/4 and 40,000 at 1/5.
The unmodified run gave 32,002.

Planes start to slow between a drain of 984 and 988 cycles a strip, so full
rate needs each serializer to take a strip's 250 words within about 985
cycles at W = 8 (a duty of at least 25.4% over the strip). The turnaround
that the drain must leave is therefore about 15 cycles, not the 40 that the
integration notes allow, and their 960 cycles keep about 25 cycles of
margin. Past the threshold the plane takes 32 drains (32 x 250 / duty
cycles), so one word in five gives 40,000 cycles.

3. Against the integration notes
================================

The notes give the strip period as T = max(P, (P + D + O) / 2), with
P = 1,000 the fill time, D the drain time and O about 40. The runs agree
with the full-rate condition but not with the period past it.

.. table:: Plane cycles, notes against runs

   ==============  ================  ============  ============
   Drain D         Notes (32 T)      Run           Difference
   ==============  ================  ============  ============
   1,000 (1/4)     32,640            32,256        -384
   1,042 (6/25)    33,307            33,334        +27
   1,250 (1/5)     36,640            40,000        +3,360
   2,000 (1/8)     48,640            64,000        +15,360
   ==============  ================  ============  ============

A serializer cannot take a strip in less than D, so T is at least D, and the
runs follow T = max(P, D) to within 8 cycles a strip. The notes' formula is
optimistic for any serializer slower than the fill rate, and pessimistic
near it: at one word in four the plane takes 32,256 cycles, which is inside
the throughput goal of 32,320 cycles that the notes say it misses.

4. W = 16, for comparison
=========================

With ``RUN_WIDTH`` set to 16 in a scratch copy of the package, the same
runs gave 16,002 cycles at full rate, 16,003 at a duty of 0.53 (472 cycles
a strip) and 16,067 at 0.52 (481 cycles), against a fill of 500 cycles. The
notes' 460 cycles at W = 16 therefore also hold. These runs ended with
``BENCH FAIL``, because the cases are written for the W = 8 arithmetic and
6,484 words differed in single bits. Their flow control is the same, but
the figures are indicative only.

5. Not checked
==============

* All four buses were paced alike and in phase. A single slow bus slows
  every quarter through the plane start, which these runs do not separate.
* Only even pacing was run. A serializer that stalls in bursts with the same
  average drains a strip more slowly than its duty suggests.
* RTL only. The plane period is set by the logic, not by the layout.

6. Release run R32
==================

The release run R32 (commit cc600e2) ran ``make serializer-drain`` on the
RTL with the coefficient beats. Every run ended with ``BENCH PASS``, and the
plane period at 25/96 came within 3 cycles of full rate, inside the
target's 8. The table below sets its figures beside those of section 2.

.. table:: Plane cycles by pace, section 2 against R32

   ==========  ======  ============  ============  ============
   Pace        Duty    Section 2     R32           R32 cycles
   ==========  ======  ============  ============  ============
   1/1         1.000   32,002        32,003        321,789
   1/2         0.500   32,002        32,004        322,037
   1/3         0.333   32,004        32,004        322,288
   25/96       0.260   32,003        32,006        322,499
   127/500     0.254   32,004        32,004        322,530
   253/1000    0.253   32,064        32,064        323,126
   1/4         0.250   32,256        32,256        325,054
   6/25        0.240   33,334        33,334        335,842
   1/5         0.200   40,000        40,000        402,512
   1/8         0.125   64,000        64,000        642,506
   ==========  ======  ============  ============  ============

The threshold is unchanged, between a drain of 984 and 988 cycles a strip.
Near full rate the period is 0 to 3 cycles longer than before, which the
phase of the pacing moves by a few cycles, and every point past the
threshold is the same. The last column is the whole workload run in
``clk`` cycles (``build/checks/drain/drain.txt``).
