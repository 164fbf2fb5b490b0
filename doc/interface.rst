.. ----------------------------------------------------------------------------
.. interface.rst    Outcrop-PWU ports, registers and transfer rules
.. ----------------------------------------------------------------------------

=====================================
Outcrop-PWU interface description
=====================================

1. Design
=========

``pwu_top`` takes binary source planes on the source stream, warps each
through the homography of a pose update, and sends the result as strips of
25 output rows on four strip buses, one for each 320-column quarter.
Software sets the fill value and the enable through APB and reads status and
counters there. The run width W, the number of output bits that each lane
makes per cycle, is 8 in this build and can be read in ``ID.run_width``. Figures
that depend on it are given for W = 8. This description covers revisions 01h
to 04h, which differ only in two register fields and in how the APB side
takes a core reset (section 7.5). The W16 derivative of release 1.7 is
revision 04h built at W = 16, and section 13 gives where it differs. The block has the interfaces below.

.. table:: Interfaces

   =====  ===============  ==================================  =====  ======  =======
   Edge   Interface        Protocol                            Clock  Budget  Section
   =====  ===============  ==================================  =====  ======  =======
   West   clock and reset  ``clk``, ``rst_n``                                       2
   West   source stream    AXI4-Stream slave, 64 bits          clk    3.2 ns        3
   West   pose port        valid and ready with last, 32 bits  clk    2.9 ns        4
   East   strip buses      four AXI4-Stream masters, 32 bits   clk    3.5 ns        5
   South  APB              APB slave with pslverr              pclk   9 ns          6
   South  scan             23 chains                           both   shift         8
   =====  ===============  ==================================  =====  ======  =======

On every valid and ready port a transfer takes place at a rising edge of
``clk`` at which both are 1. Once the block raises one of its own valid
outputs, it holds it and the data that goes with it until the transfer, and
only a core reset withdraws it. A cycle in this document is the clock period
that ends at the edge where its transfer or update takes effect.

A plane is the unit of work on every port. A plane starts when all of these
hold:

* every lane has issued every run of the previous plane,
* the staged ``CTRL.enable`` is 1, which implies that the staging register
  has been loaded since the last core reset,
* a complete pose update is ready.

The plane start takes that update, and the plane uses it on all 800 output
rows. Planes started on the core take the source planes that the intake
frames, in order. Source rows may arrive before or after the plane start,
and the lanes wait for the rows that they need.

2. Clocks and resets
====================

The clock and reset ports are listed below.

.. table:: Clock and reset ports

   ========  ===  =====  ====================================================
   Port      Dir  Edge   Meaning
   ========  ===  =====  ====================================================
   clk       in   west   core clock, 155 MHz
   rst_n     in   west   core reset, active low, asynchronous
   pclk      in   south  APB clock, up to 50 MHz, asynchronous to ``clk``
   presetn   in   south  APB reset, active low, asynchronous
   ========  ===  =====  ====================================================

Each reset enters one two-stage synchronizer inside ``pwu_top``. Assertion is
asynchronous, and the release takes effect at the second rising edge of the
domain's clock after the pin rises. In this document "the release" of a reset
means that edge. Either reset may be applied alone, at any time and for any
length, and section 9 gives what each does at the ports. While ``scan_mode``
is 1 both synchronized resets are held inactive.

3. Source stream
================

3.1 Ports
---------

The source stream is an AXI4-Stream slave with no ``tkeep``, ``tstrb``,
``tid`` or ``tdest``. Its ports are listed below.

.. table:: Source stream ports

   ===============  ===  =====  =====  ==============================================
   Port             Dir  Width  Clock  Meaning
   ===============  ===  =====  =====  ==============================================
   src_tdata        in   64     clk    bit i is source column 64 b + i of beat b
   src_tvalid       in   1      clk    a beat is offered
   src_tready       out  1      clk    the intake takes the beat
   src_tlast        in   1      clk    last beat of a source row
   src_tuser        in   1      clk    first beat of a source plane
   ===============  ===  =====  =====  ==============================================

3.2 Frame
---------

A source plane is 800 rows of 1280 one-bit pixels, sent from row 0. Each row
is 20 beats, b = 0 to 19 in column order, and beat 19 carries ``src_tlast``.
Beat 0 of row 0 carries ``src_tuser``. A plane is therefore 16,000 beats.
Source planes follow each other with no delimiter other than ``src_tuser``.

The intake keeps the frame of 800 rows of 20 beats for the lanes whatever
the stream does. A fault of the stream changes pixels of the plane that it
occurs in. A long row whose dropped beats reach into the next row, or a long
row 799, also drops the source plane after it (section 3.4), but no fault
shifts the rows or beats of later planes.

3.3 Flow control
----------------

``src_tready`` is a register output. It is low in these cases and high
otherwise:

* while the core is in reset, and for the first two cycles after the
  release,
* at the first beat of a row, and at every beat while the intake waits for
  ``src_tuser``, while the distributor may not yet write that row, because
  some lane has not retired the output row that last reads the row's window
  slot (global source row s waits for row s - 39),
* while the distributor writes zero beats for the rest of a short row, one a
  cycle.

The lanes use 20 beats for every 320 / W cycles of runs, that is one beat
every two cycles at W = 8. A source that falls behind slows the plane and
has no other effect.

3.4 Faults
----------

The intake handles the faults below. Each fault adds one to ``SRC_ERRORS``,
however many beats it spans, and a beat that shows two faults adds two.

.. table:: Source stream faults

   ========================================  ==========================================================
   Fault                                     Outcome
   ========================================  ==========================================================
   no ``src_tuser`` where a plane begins     beats are taken and dropped until one has ``src_tuser``,
                                             which begins the plane
   ``src_tuser`` inside a plane              the beat is taken as an ordinary beat
   ``src_tlast`` before beat 19 (short row)  the row ends at that beat, and the distributor writes zero
                                             beats for the rest of it while ``src_tready`` is low
   no ``src_tlast`` on beat 19 (long row)    the row ends at beat 19, and the beats up to and including
                                             the next one with ``src_tlast`` are dropped
   ========================================  ==========================================================

A beat with ``src_tuser`` among the dropped beats of a long row is dropped
like the others and adds no count of its own. When that long row is row 799,
the next plane has then lost its first beat and the intake drops beats up to
the next ``src_tuser``, which counts as a second fault. When the dropped
beats of an earlier long row reach into the next row, that row is lost and
the later rows of the frame take the stream's rows that follow, so the
frame's last row comes from the next source plane. The rest of that plane
has no ``src_tuser`` where a plane must begin and is dropped in the same
way. After a core reset a plane must begin, so a stream that resumes in
mid-plane counts one fault and is dropped up to its next ``src_tuser``.

4. Pose port
============

4.1 Ports
---------

The pose port carries pose updates of eight 32-bit words. Its ports are
listed below.

.. table:: Pose ports

   ===========  ===  =====  =====  ===============================================
   Port         Dir  Width  Clock  Meaning
   ===========  ===  =====  =====  ===============================================
   pose_data    in   32     clk    one coefficient word, h0 first
   pose_valid   in   1      clk    a word is offered
   pose_ready   out  1      clk    the intake takes the word
   pose_last    in   1      clk    last word of an update
   ===========  ===  =====  =====  ===============================================

4.2 Updates
-----------

An update is the words h0 to h7 in that order, with ``pose_last`` on h7 and
on no other word. Each word is a two's complement coefficient in the format
of the specification, section 3.1. Words of one update need not be
consecutive. ``pose_valid`` may fall before a transfer, and only words taken
count.

``pose_ready`` is a register output. It rises at the first edge after the
core reset's release and is then high except in one case: when the last word
of a complete update is taken at edge t, ``pose_ready`` is low in the cycle
that ends at edge t + 1, and the update is committed into the ready buffer at
that edge. The commit adds one to ``POSES``. An update is used by the next
plane to start after its commit, unless a newer update replaces it first:

* A commit that finds an unused update in the ready buffer replaces it and
  adds one to ``POSE_REPLACED``. The newest complete update always wins.
* When a plane start and a commit fall on the same edge, the start takes the
  update that was already ready and the new one stays ready. No replacement
  is counted.
* No plane starts without a ready update. The core waits at the plane
  boundary until an update commits.

Between two core resets, and before any counter wraps, the counters obey
``POSES`` = ``PLANES`` + ``POSE_REPLACED`` + ``STATUS.pose_ready`` whenever no
update commits and no plane starts while they are read.

4.3 Malformed updates
---------------------

The intake counts words from zero after a core reset and after the end of
every update, good or bad. An update that is not exactly eight words with
``pose_last`` on the eighth is dropped, adds one to ``POSE_ERRORS``, leaves
the ready buffer as it was and has no commit cycle. The cases are below.

.. table:: Malformed pose updates

   ====================================  ==========================================================
   Case                                  Outcome
   ====================================  ==========================================================
   ``pose_last`` on word 1 to 7 (early)  the update ends at that word and is dropped, and the next
                                         word starts a new update
   no ``pose_last`` on word 8 (late)     the update goes on up to the next word with ``pose_last``
                                         and is dropped, and the word after it starts a new update
   update cut by a core reset            the words taken before the reset are lost, and the
                                         tracker's remaining words form an update with an early
                                         ``pose_last``, which is dropped as above
   ====================================  ==========================================================

An update whose last word is taken in the cycle before a core reset asserts
is lost without a count. The first complete update after a core reset is
committed normally.

5. Strip buses
==============

5.1 Ports
---------

There are four strip buses, N = 0 to 3, and bus N carries output columns
320 N to 320 N + 319, made by lane N. Each is an AXI4-Stream master with the
ports below.

.. table:: Strip bus ports

   ================  ===  =====  =====  =============================================
   Port              Dir  Width  Clock  Meaning
   ================  ===  =====  =====  =============================================
   stripN_tdata      out  32     clk    one strip word
   stripN_tvalid     out  1      clk    a word is offered
   stripN_tready     in   1      clk    the serializer takes the word
   stripN_tlast      out  1      clk    last word of a strip (word 249)
   stripN_tuser      out  1      clk    first word of a plane (word 0 of strip 0)
   ================  ===  =====  =====  =============================================

5.2 Strips
----------

Each plane gives 32 strips on every bus, s = 0 to 31, and strip s holds
output rows 25 s to 25 s + 24. A strip is 250 words sent in the order
i = 10 r + w, where r = 0 to 24 is the row within the strip and w = 0 to 9
the word within the row. Bit c of word i is output pixel
(320 N + 32 w + c, 25 s + r).

A strip is sent once its last word has been written into its strip SRAM.
The readout then offers one word every cycle while ``stripN_tready`` is
high, and ``stripN_tvalid`` is low between strips while the next strip is
not complete. The first word of a plane therefore leaves a bus a strip's
production time after the plane's first runs, 25 x 320 / W cycles (1,000 at
W = 8). The four buses run independently of each other.

5.3 Backpressure
----------------

``stripN_tready`` may be held low for any time, and no word is lost. While a
serializer stalls, its quarter fills its second strip SRAM and then stops
returning run credit, and its lane stops issuing runs. The stall then
spreads: the distributor stops writing rows that the stalled lane has not
released, so ``src_tready`` goes low, and the next plane starts only when
the stalled lane has issued its last run. The other buses send the strips
that are complete. The integration notes give the drain rate that full speed
needs. In revisions 02h to 04h the first run credit that a quarter holds
back sets ``STATUS.stalled`` (section 7.4).

6. APB
======

6.1 Ports
---------

The APB slave has the ports below. It has no ``pprot`` and no ``pstrb``, so
every write is a full 32-bit write.

.. table:: APB ports

   ============  ===  =====  =====  ===============================================
   Port          Dir  Width  Clock  Meaning
   ============  ===  =====  =====  ===============================================
   apb_paddr     in   12     pclk   byte address
   apb_psel      in   1      pclk   slave selected
   apb_penable   in   1      pclk   access phase
   apb_pwrite    in   1      pclk   1 for a write
   apb_pwdata    in   32     pclk   write data
   apb_prdata    out  32     pclk   read data, valid with ``apb_pready``
   apb_pready    out  1      pclk   the access completes
   apb_pslverr   out  1      pclk   the access failed, valid with ``apb_pready``
   ============  ===  =====  =====  ===============================================

6.2 Transfers
-------------

A transfer has a setup cycle (``apb_psel`` = 1, ``apb_penable`` = 0) and one
or more access cycles (``apb_penable`` = 1), and completes at the ``pclk``
edge that ends an access cycle with ``apb_pready`` = 1. The slave decodes the
transfer at the end of its setup cycle, and all three outputs are registers.
The wait states of each kind of access are below.

.. table:: APB wait states

   ==============================================  ===========  =======  ==============
   Access                                          Wait states  pslverr  Read data
   ==============================================  ===========  =======  ==============
   ID, CTRL or SCRATCH, read or write              0            0        register value
   core-side register, read, core running          4            0        core value
   core-side register, write, core running         0            0        0, no effect
   core-side register, core in reset               0            1        0
   address not in the map, or not a multiple of 4  0            1        0
   ==============================================  ===========  =======  ==============

A write to ``ID`` or to a core-side register has no effect. Read data is 0
on every write. The four wait states of a core-side read hold at the nominal
clocks. The read crosses to ``clk`` and back through two synchronizers, so a
late resolution in either can add one, and a read decoded within two
``pclk`` cycles after the APB reset's release can wait one more. The value
returned is the register's value at some ``clk`` edge between the setup
cycle and the completion.

The APB side counts the core as in reset from the first ``pclk`` edge after
the core reset asserts until two ``pclk`` edges after its release. An
assertion within the setup time of that edge is counted from the next edge.
Revisions 01h and 02h count it from the assertion itself. A core-side access
decoded in that time completes in its first access cycle with
``apb_pslverr`` and reads 0. In revisions 03h and 04h a core-side access
decoded at the first ``pclk`` edge after the assertion is taken as for a
running core: a read waits and then fails as below, and a write completes
without ``apb_pslverr`` and has no effect, as every core-side write.

A core-side read that has raised ``apb_pready`` when the core reset asserts
completes with the value read. One that has not completes within three
``pclk`` cycles of the assertion with ``apb_pslverr`` and reads 0, except
that in revisions 03h and 04h a read whose acknowledge is taken at the first
``pclk`` edge after the assertion completes with the value read. In
revisions 03h and 04h an assertion within the setup time of that edge moves
the completion one edge later. In revision 04h the value read is the
register's value at a ``clk`` edge before the assertion, at every ``pclk``
frequency, with ``pclk`` stopped during the reset and for every reset
length, because after the release the core answers no read request that
was raised before it. Revision 03h can instead return a value loaded after
the assertion (section 7.5).

7. Registers
============

7.1 Map
-------

Offsets are byte addresses on ``apb_paddr``. The registers are listed below,
with the reset value of each revision where they differ. APB-side registers
are reset by the APB reset only and core-side registers by the core reset
only.

.. table:: Register map

   ======  ==============  ======  ======  ==================  =========================================
   Offset  Name            Access  Side    Reset               Content
   ======  ==============  ======  ======  ==================  =========================================
   0x000   ID              RO      APB     0x5057_0108 (01h),  identification and run width
                                           0x5057_0208 (02h),
                                           0x5057_0308 (03h),
                                           0x5057_0408 (04h)
   0x004   CTRL            RW      APB     0x0000_0000         enable and fill value
   0x008   STATUS          RO      core    0x0000_0000         plane, pose, source, staging and stall
                                                               state
   0x00C   PLANES          RO      core    0x0000_0000         planes started
   0x010   POSE_ERRORS     RO      core    0x0000_0000         malformed pose updates dropped
   0x014   POSE_REPLACED   RO      core    0x0000_0000         ready pose updates replaced unused
   0x018   SRC_ERRORS      RO      core    0x0000_0000         source stream faults
   0x01C   LATENCY         RO      core    0x0000_0000         last pose-to-strip latency, cycles
   0x020   CLAMP0          RO      core    0x0000_0000         lane 0 clamped samples
   0x024   CLAMP1          RO      core    0x0000_0000         lane 1 clamped samples
   0x028   CLAMP2          RO      core    0x0000_0000         lane 2 clamped samples
   0x02C   CLAMP3          RO      core    0x0000_0000         lane 3 clamped samples
   0x030   POSES           RO      core    0x0000_0000         complete pose updates committed
   0x040   SCRATCH         RW      APB     0x0000_0000         software scratch
   ======  ==============  ======  ======  ==================  =========================================

7.2 Fields
----------

The fields of ID, CTRL and STATUS are below. Bits not listed read 0 and
ignore writes. SCRATCH holds all 32 bits written.

.. table:: Register fields

   ========  ======  ===========  ========  ===================================================
   Register  Bits    Field        Reset     Meaning
   ========  ======  ===========  ========  ===================================================
   ID        31:16   code         5057h     design code
   ID        15:8    revision     01h to    design revision, 01h in release 1.4, 02h in
                                  04h       release 1.5, 03h in release 1.6 and 04h in
                                            release 1.7
   ID        7:0     run_width    08h       W, output bits per lane per cycle
   CTRL      0       enable       0         planes may start
   CTRL      1       fill         0         value of a sample that takes the fill rule
   STATUS    0       plane        0         a plane is in progress. Rises at the plane start
                                            and falls two cycles after the last lane issues
                                            the plane's last run, unless the next plane
                                            starts at that edge
   STATUS    1       pose_ready   0         a committed update waits in the ready buffer
   STATUS    2       source       0         the source intake is inside a plane. 1 from the
                                            beat with ``src_tuser`` that begins a plane to
                                            the end of its row 799, zero fill included, and
                                            0 while the dropped tail of a long row 799 is
                                            taken
   STATUS    3       staged       0         the staging register has been loaded since the
                                            core reset
   STATUS    4       stalled      0         revisions 02h to 04h, 0 in 01h. Some quarter
                                            has held back a run credit since the core reset
                                            (section 7.4)
   ========  ======  ===========  ========  ===================================================

``PLANES``, ``POSE_ERRORS``, ``POSE_REPLACED``, ``SRC_ERRORS`` and ``POSES``
are 32-bit counters that wrap. ``CLAMPq`` holds the 16-bit clamp counter of
lane q in bits 15:0, which adds one for each clamped sample (specification,
section 3.4) and wraps. Its value reaches the register a few cycles after
the sample.

``LATENCY`` holds t_w - t_a + 1 for the last plane that started at a waiting
boundary. t_a is the edge that took the update's last word, and t_w the edge
of the last of the four quarters' first strip SRAM writes of the plane. A
boundary is waiting when every lane shows ``coef_ready``, the staged enable
is 1 and no update is ready. A plane that starts at a boundary that was not
waiting leaves ``LATENCY`` as it was.

7.3 Configuration
-----------------

``CTRL`` reaches the core ahead of its use. Each write to ``CTRL``, the end
of the APB reset and the core's release as seen from ``pclk`` each copy the
whole configuration into a ``clk``-domain staging register through a
four-phase handshake. Every plane start copies the staging register into the
plane's shadow, and the fill value goes to the lanes with the coefficients. A
plane therefore uses the configuration that was staged when it started, from
its first run to its last, and a ``CTRL`` write changes nothing in a plane in
progress.

A ``CTRL`` write is staged within eight ``pclk`` periods (160 ns) of its
completion, including the time to finish a handshake already under way. A
write during a handshake starts another once it ends, so the last value
written is the one staged. After a core reset, ``STATUS.staged`` is set
within about five ``pclk`` periods (100 ns) of the release.

The staged enable alone decides whether a plane may start. Setting
``CTRL.enable`` to 1 at a waiting boundary starts the plane once the staging
register takes it, and clearing it stops planes from the next boundary.
While ``pclk`` is stopped or the APB reset is held, planes go on starting
with the configuration last staged.

7.4 Stall flag
--------------

In revisions 02h to 04h ``STATUS.stalled`` records that the strip
buffering of a quarter has run out. A quarter owes its lane a run credit for every run that
it captures, and returns the credit once its two strip SRAMs have room for
one more run than it has already promised (section 12.2). A quarter holds
back a credit in a cycle in which the credits that it owes, counting a run
captured in that cycle, are not zero while its unpromised strip space is
zero.

``stalled`` is a ``clk``-domain register that is set at the edge ending the
first cycle in which any of the four quarters holds back a credit. It then
stays 1 until the core reset, whatever the quarters do. It is read through
the same crossing as the other STATUS bits, so a read returns its value at
some ``clk`` edge between the setup cycle and the completion (section 6.2).

The core reset clears ``stalled`` at its assertion, and it is 0 in the
first cycle after the release. Nothing else clears it. An APB reset alone
leaves it unchanged, and a write to STATUS has no effect. A STATUS read
during the core reset, or decoded within two ``pclk`` edges after its
release, completes at once with ``apb_pslverr`` and reads 0, as for every
core-side register. A quarter leaves the reset with unpromised space for
1,968 runs at W = 8, two strips of runs less the lane's 32 credits, so no
credit can be held back before some quarter has captured 1,969 runs after
the release. A read made as soon as the core-side registers respond again
therefore reads ``stalled`` = 0.

A 1 shows that at some time since the core reset a serializer's waits used
up the strip buffering of its quarter. The four quarters share the flag, so
it does not show which one. Nor does it show that a lane lost cycles,
because a lane waits only once its own credits have run out as well. The
integration notes (section 15) describe its use.

7.5 Revisions
-------------

Revision 01h is the design of release 1.4, revision 02h that of release 1.5,
revision 03h that of release 1.6 and revision 04h that of release 1.7. At
the ports and registers they differ only as below. Every port, every other
register and field and every other transfer rule of this description are
the same in all four.

.. table:: Differences between revisions

   ====================  ===========  ==============  ==============  ================
   Item                  01h          02h             03h             04h
   ====================  ===========  ==============  ==============  ================
   ``ID``                0x5057_0108  0x5057_0208     0x5057_0308     0x5057_0408
   ``ID.revision``       01h          02h             03h             04h
   ``STATUS[4]``         reads 0      ``stalled``     ``stalled``     ``stalled``
                                      (section 7.4)   (section 7.4)   (section 7.4)
   core reset seen by    at the       at the          at the first    at the first
   the APB side          assertion    assertion       ``pclk`` edge   ``pclk`` edge
                                                      after it        after it
   core-side read        can hang or  can hang or     can return a    fails, or returns
   caught by a core      return a     return a mixed  value loaded    the value read
   reset                 mixed value  value           after the       before the reset
                                                      reset           (section 6.2)
   ====================  ===========  ==============  ==============  ================

Software that reads ``stalled`` should check ``ID.revision`` first, because
a block of revision 01h reads the bit as 0 whatever its serializers do.

Revisions 01h and 02h read three registers across reset domains in the
cycle in which the other domain's reset can change them: the core-in-reset
flag, the read value and the configuration word. A core reset that asserts
shortly before a ``pclk`` edge during a core-side read can leave
that read without ``apb_pready`` until an APB reset, or complete it without
``apb_pslverr`` with a value that mixes the register's bits with zeros. A
core reset at a configuration start, or an APB reset while ``clk`` loads
the configuration, can stage a value that was never written to ``CTRL``.

Revision 03h mends those three registers, but its core side takes a read
request that is still raised after a core reset as a new one and loads the
read value again. When that load comes before the first ``pclk`` edge after
the assertion, a read whose acknowledge reached ``pclk`` before the reset
completes without ``apb_pslverr`` with the value after the reset (0 for a
counter), or with a mix of that value and the one read when the load falls
in the setup time of that edge. This needs a short core reset with a
``pclk`` period longer than four ``clk`` periods (25.8 ns), or ``pclk``
stopped during the read and the reset. Software on revisions 01h to 03h should not access core-side
registers while it may assert the core reset. Revision 04h has none of
these faults (specification, section 14).

8. Scan
=======

The scan ports are listed below. They are used in mode ``shift`` only.
``scan_en`` and ``scan_mode`` must both be 0 in mode ``func``. Shifting
leaves every register, the APB registers included, in any state, so before
functional use ``rst_n`` and ``presetn`` must both be asserted with
``scan_mode`` = 0, as after power-up.

.. table:: Scan ports

   =========  ===  =====  ======  ==================================================
   Port       Dir  Width  Clock   Meaning
   =========  ===  =====  ======  ==================================================
   scan_en    in   1      both    shift enable, also opens every clock gate
   scan_mode  in   1      both    holds both synchronized resets inactive
   scan_in    in   23     both    chain inputs
   scan_out   out  23     both    chain outputs
   =========  ===  =====  ======  ==================================================

The chains are assigned as below. No chain mixes clock domains, and the
first stage of every synchronizer is left out.

.. table:: Scan chains

   ==============  ======  ===========================================
   Bits            Clock   Chains
   ==============  ======  ===========================================
   5 q to 5 q + 4  clk     the five chains of lane q (``u_laneq``)
   20, 21          clk     top, core domain
   22              pclk    top, APB domain
   ==============  ======  ===========================================

9. Resets at the ports
======================

A reset of one domain alone has the effects below at each port. "During"
lasts from the assertion until the release.

.. table:: Core reset alone

   =============  =======================================  ===============================================
   Interface      During the reset                         After the release
   =============  =======================================  ===============================================
   source stream  ``src_tready`` low                       ``src_tready`` high from the second edge at the
                                                           earliest, beats dropped up to one with
                                                           ``src_tuser``, counted once in ``SRC_ERRORS``
   pose port      ``pose_ready`` low                       ``pose_ready`` high from the first edge, and
                                                           the next word starts a new update
   strip buses    ``stripN_tvalid`` low, and a strip       nothing sent until the first strip of the
                  being sent is cut off without            next plane, which has ``stripN_tuser``
                  ``stripN_tlast``
   APB            APB-side registers respond normally,     core-side accesses still fail for two ``pclk``
                  core-side accesses complete at once      edges, then respond normally with the reset
                  with ``apb_pslverr`` and read 0, from    values
                  the moment of section 6.2
   planes         no plane starts, and plane and pose      no plane starts before the APB side has sent
                  state, row counts, strip contents,       the configuration again and the staging
                  staging and every core counter are       register has taken it (``STATUS.staged``)
                  cleared
   =============  =======================================  ===============================================

``CTRL`` and ``SCRATCH`` keep their values through a core reset.

.. table:: APB reset alone

   =============  =======================================  ===============================================
   Interface      During the reset                         After the release
   =============  =======================================  ===============================================
   APB            ``apb_pready`` low, so no transfer       a transfer already offered is decoded at the
                  completes                                first edge after the release. One to ``ID``,
                                                           ``CTRL`` or ``SCRATCH``, a core-side write or
                                                           one that fails completes one cycle later, and
                                                           a core-side read with the core running waits
                                                           for its read handshake (section 6.2).
   registers      ``CTRL`` and ``SCRATCH`` at 0            the default configuration (enable 0) is sent
                                                           to the staging register
   planes         the plane in progress and later planes   the plane in progress finishes, and no plane
                  run with the configuration last staged   starts once the staging register has taken
                                                           enable 0
   data ports     source, pose and strip buses unaffected  unaffected
   =============  =======================================  ===============================================

When the setup cycle of a transfer is the first ``pclk`` cycle after
``presetn`` rises, a transfer to ``ID``, ``CTRL`` or ``SCRATCH``, a
core-side write and one that fails complete after two wait states. A
core-side read with the core running is decoded at the same edge and then
waits for its read handshake with the one more wait state of section 6.2,
seven wait states in all at the nominal clocks. Core-side counters keep
counting through an APB reset, and ``STATUS.stalled`` keeps its value.

10. Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. table:: Meeting requests

   ==================================================  ===============================================================
   Requests                                            Outcome
   ==================================================  ===============================================================
   window SRAM read and window write, one address      never happen together. A lane reads only rows y - 25 to y + 26
                                                       of its plane, and a slot is rewritten only after every lane has
                                                       retired the last row that can read it (specification, section
                                                       3.6). The window wrapper asserts this in every cycle.
   window SRAM read and write, different addresses     allowed on one edge, on the two ports of the SRAM
   strip writer and strip readout                      never on one SRAM. The writer starts a strip in an SRAM only
                                                       after the readout has taken that SRAM's last word.
   pose commit and an unused ready update              the new update replaces the old, ``POSE_REPLACED`` + 1
   pose commit and plane start on one edge             the start takes the older update, the new one stays ready, and
                                                       no replacement is counted
   pose word in the commit cycle                       not taken, because ``pose_ready`` is low
   ``CTRL`` write and plane start                      the plane in progress keeps its configuration. A write that
                                                       completes 160 ns or more before a plane start applies to it,
                                                       and one that completes later applies to it or to the next.
   two ``CTRL`` writes within one handshake            the last value written is staged
   core-side APB access and core reset assertion       as section 6.2 gives. A waiting read completes within three
                                                       ``pclk`` cycles with ``apb_pslverr``, or with the value read
                                                       before the assertion once its acknowledge has reached
                                                       ``pclk`` (revision 04h, section 7.5 for the others).
   configuration transfer and core reset assertion     revisions 03h and 04h: the transfer in flight completes after
                                                       the release and the configuration is sent again
   configuration load in ``clk`` and APB reset         revisions 03h and 04h: the staging register takes the value
   assertion                                           of the transfer in flight, a value written to ``CTRL``, and
                                                       the default after the release
   APB access in the first cycle after a core reset    APB-side registers respond normally, core-side accesses get
                                                       ``apb_pslverr`` until two ``pclk`` edges after the release
   APB access during an APB reset                      does not complete while the reset lasts
   APB access in the first cycle after an APB reset    ``ID``, ``CTRL``, ``SCRATCH``, core-side writes and failing
                                                       accesses complete after two wait states. A core-side read with
                                                       the core running waits for its read handshake (sections 6.2
                                                       and 9).
   core-side APB read and a counter event, one edge    order free, the read returns the value before or after
   source beat and a window slot still in use          ``src_tready`` low at the row's first beat until the slot is
                                                       released
   strip word and ``stripN_tready`` low                the word is held and nothing is lost (section 5.3)
   ==================================================  ===============================================================

11. Timing budgets
==================

A budget is the time that the logic outside the block takes on every port of
an interface, in both directions. It counts from the mean arrival of the
port's clock at the block's registers and is the maximum input or output
delay. The minimum delay is 0 on every port. Every input is driven by
``sg13g2_buf_4`` and every output drives 10 fF. The budgets and the time
left inside the block are below.

.. table:: Port budgets

   ================  =====  ==========  ======  ==================
   Interface         Clock  Period      Budget  Left inside
   ================  =====  ==========  ======  ==================
   source stream     clk    6.45 ns     3.2 ns  3.25 ns
   pose port         clk    6.45 ns     2.9 ns  3.55 ns
   strip buses       clk    6.45 ns     3.5 ns  2.95 ns
   APB               pclk   20 ns       9 ns    11 ns
   scan, shift only  both   40 ns       8 ns    32 ns
   ================  =====  ==========  ======  ==================

Setup uncertainty (0.2 ns) and hold uncertainty (50 ps) come off the time
left inside. ``rst_n`` and ``presetn`` reach only their synchronizers and
are bounded to 6.45 ns with no hold relation. Paths between ``clk`` and
``pclk`` run only into synchronizers or from data held for a whole
handshake, and are bounded to 6.45 ns.

12. Lane partition
==================

12.1 Ports
----------

``pwu_lane`` is hardened once and placed four times. ``run_`` pins are on
the east edge and every other pin on the west edge. Its ports are below, all
in the ``clk`` domain, with W = ``RUN_WIDTH`` from ``pwu_pkg``.

.. table:: Lane ports

   ==================  ===  =====  ====  =====================================================
   Port                Dir  Width  Edge  Meaning
   ==================  ===  =====  ====  =====================================================
   clk                 in   1      west  core clock
   rst_n               in   1      west  core reset, from the top synchronizer via buffers
   lane_index          in   2      west  q, tied by the top
   coef_valid          in   1      west  plane start, one cycle
   coef_parity         in   1      west  plane parity, selects the bank written
   coef_slot_base      in   6      west  ring slot of the plane's source row 0
   coef_data           in   64     west  one beat of h0 to h7 (section 12.2)
   coef_beat           in   2      west  beat 1 to 3 on ``coef_data``, else 0
   cfg_fill            in   1      west  fill value of the plane
   coef_ready          out  1      west  every run of the plane issued, or no plane
   win_valid           in   1      west  one source beat to write
   win_slot            in   6      west  ring slot of the beat's row
   win_beat            in   5      west  beat index in the row, 0 to 19
   win_data            in   64     west  bit i is source column 64 ``win_beat`` + i
   row_wr_count        in   10     west  rows of plane ``row_wr_parity`` written, 0 to 800
   row_wr_parity       in   1      west  parity of the plane that ``row_wr_count`` counts
   row_ret_count       out  10     west  output rows retired, 0 to 800
   row_ret_parity      out  1      west  parity of the plane that ``row_ret_count`` counts
   stat_clamp_count    out  16     west  clamped samples, wrapping
   scan_en             in   1      west  scan enable and clock-gate test enable
   scan_in             in   5      west  scan chain inputs
   scan_out            out  5      west  scan chain outputs
   run_valid           out  1      east  one output run
   run_first           out  1      east  row 0, run 0 of a plane
   run_data            out  W      east  bit k is output pixel (x0 + k, y)
   run_credit          in   1      east  one run credit returned
   ==================  ===  =====  ====  =====================================================

12.2 Protocol
-------------

Plane start. The top raises ``coef_valid`` for one cycle, and only while
every lane shows ``coef_ready``. The lane writes beat 0 of ``coef_data``,
``coef_slot_base`` and ``cfg_fill`` into bank ``coef_parity``, starts the
plane at row 0 and run 0, and drops ``coef_ready`` at the next edge. It
raises ``coef_ready`` again at the edge after it issues the plane's last
run. Each run reads its own plane's bank at every stage, so consecutive
planes overlap in the pipeline. ``coef_ready`` is 1 after reset, and the
top must not raise ``coef_valid`` again before it has seen every lane drop
``coef_ready``.

Coefficient beats. The coefficients of a plane arrive in four consecutive
cycles, beat 0 with ``coef_valid`` and beats 1 to 3 in the three cycles after
it, as the table below gives. ``coef_beat`` is 0 in every other cycle, and
``coef_parity``, ``coef_slot_base`` and ``cfg_fill`` hold their values
through the four beats. The lane writes each word into bank ``coef_parity``
at the edge that ends its beat, except h7, which goes into the lane's single
issue copy.

.. table:: Coefficient beats

   ====  ============================  ===========  =================  =================
   Beat  Cycle                         coef_beat    coef_data[31:0]    coef_data[63:32]
   ====  ============================  ===========  =================  =================
   0     with ``coef_valid``           0            h6                 h7
   1     1 after ``coef_valid``        1            h0                 h1
   2     2 after ``coef_valid``        2            h2                 h3
   3     3 after ``coef_valid``        3            h4                 h5
   ====  ============================  ===========  =================  =================

Each beat leaves a launch register at the top, so the beats share the
budget of ``coef_valid``. A core reset in the middle of the beats leaves the
bank being written incomplete, and no run reads that bank before a plane
start of its parity has written all four beats again.

Window writes. Lane q writes the 32-bit half i of a beat on ``win_`` as
window word w = 2 ``win_beat`` + i - 10 q + 3 when w is 0 to 15, and ignores
the rest. The write reaches the SRAM three edges after the beat is on the
pins.

Row counts. ``row_wr_count`` may count a row from the cycle in which the
row's last beat is on ``win_``, and not earlier, because the lane delays the
count by the same three edges as the write. The top switches
``row_wr_count`` and ``row_wr_parity`` to the next plane once every lane
shows ``coef_ready``, and at the latest with ``coef_valid``. The lane issues
row y of its plane only while ``row_wr_parity`` is the plane's parity and
``row_wr_count`` is at least min(y + 27, 800).

Row retirement. ``row_ret_count`` and ``row_ret_parity`` give y + 1 and the
plane's parity two edges after the last run of output row y passes the
window read. After reset they read 800 with parity 1. The top may write row
r of a plane whose parity equals ``row_ret_parity`` when ``row_ret_count``
is at least r - 38, and row r of the following plane when r is at most 38
and ``row_ret_count`` is at least 762 + r.

Runs and credit. The lane issues at most one run per cycle, in row-major
order, and each run appears on ``run_valid`` 21 edges after its issue. No
run stalls once issued. The lane holds 32 credits after reset, spends one
per issue and gets one back for each ``run_credit`` pulse. The top returns a
credit for each run that it has written once it has strip space for one
more run than it has promised, and never returns more credits than the lane
has spent.

12.3 Budgets
------------

The lane's port budgets count from the mean clock arrival at the lane's
registers, as at the top, so the top's clock tree is balanced to the lane's
insertion delay. A ``sg13g2_buf_4`` drives each input, and each output
drives 30 fF (about 130 um of top wire and the input of a ``sg13g2_buf_8``
repeater). The budgets are below, and ``constraints/lane_budgets.rst``
derives each of them.

.. table:: Lane port budgets

   ==============================================  ======  ======  ======
   Ports                                           Mode    Input   Output
   ==============================================  ======  ======  ======
   ``rst_n``                                       func    2.4 ns
   ``lane_index``, ``coef_*``, ``cfg_fill``        func    1.8 ns  1.8 ns
   ``win_*``, ``row_wr_*``                         func    1.8 ns
   ``row_ret_*``, ``stat_clamp_count``             func            1.8 ns
   ``run_credit``                                  func    1.0 ns
   ``run_valid``, ``run_first``, ``run_data``      func            1.3 ns
   ``scan_in``, ``scan_out``                       func    3.0 ns  3.0 ns
   ``scan_in``, ``scan_out``                       shift   10 ns   10 ns
   ==============================================  ======  ======  ======

Every budget's early bound is 0, except at ``scan_in``, whose signal may
arrive up to 0.2 ns before the lane's mean clock arrival.

13. W16 derivative
==================

The W16 derivative is the block of revision 04h built at W = 16. At the
ports and registers it differs from revision 04h only as below. Every other
port, register, field, transfer rule, reset effect and budget of this
description holds for it unchanged, and so do the lane's ports, protocol and
budgets of section 12 with W = 16.

.. table:: Differences of the W16 derivative

   ===========================================  ==================  ==================
   Item                                         Revision 04h        W16 derivative
   ===========================================  ==================  ==================
   ``ID``                                       0x5057_0408         0x5057_0410
   ``ID.run_width``                             08h                 10h
   lane ``run_data``                            8 bits              16 bits
   cycles of runs a plane                       32,000              16,000
   source beats used by the lanes               one every two       one every cycle
                                                cycles
   first strip word after a plane's first runs  1,000 cycles        500 cycles
   unpromised strip space of a quarter after    1,968 runs          968 runs
   the core reset
   ===========================================  ==================  ==================

At W = 16 a lane spends 20 cycles on an output row, the same as the 20
beats of a source row, and the intake takes at most one beat a cycle. The
source must therefore offer a beat in every cycle for the planes to run at
full rate. The window's lead over the lanes is built only before the first
plane and in the gaps between planes, so a cycle in which the source offers
no beat, at a row end or a plane boundary as much as inside a row, cannot be
made up later and lengthens the plane. One missed beat a row would add 800
cycles to a plane. ``src_tready`` is low only in the cases of section 3.3.

A strip fills in 25 x 320 / 16 = 500 cycles, so the first word of a plane
leaves each bus 500 cycles after the plane's first runs. Full rate needs
each serializer to take a strip's 250 words within 460 cycles, a pace of
25/46, and the integration notes (section 16) give the plane time at other
paces.

``STATUS.stalled`` works as section 7.4 gives. A quarter leaves the core
reset with unpromised space for 968 runs, two strips of 500 runs less the
lane's 32 credits, so no credit can be held back before some quarter has
captured 969 runs after the release. A read made as soon as the core-side
registers respond again therefore reads ``stalled`` = 0.
