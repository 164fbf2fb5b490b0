.. ----------------------------------------------------------------------------
.. r30_top_route_64.rst    top routed at 64% with the coefficient beats
.. ----------------------------------------------------------------------------

==============================================
R30 Top routed at 64% with the coefficient beats
==============================================

1. Cause
========

In R29 the west region had tracks to spare on average, but the final global
route left 4 to 8 tracks over the reserve in a few gcells, and the lane
outputs reached capture registers placed up to 750 um from their pins. The
tightest gcells lay where the lanes' west pins gathered in bands (the
lane's pins were placed by wire length alone) and where the distributor's
broadcast registers stand.

2. Fixes
========

The fixes below went into one layout of both levels (commit 73615af).

.. table:: Fixes at 64%

   =======================================================  ====================================
   Fix                                                      Where
   =======================================================  ====================================
   lane west pins at least 3.36 um apart, so they spread    ``flow/lane/floorplan.tcl``,
   over the whole edge                                      ``flow/lane/config.tcl``
   each lane output's capture register (and an inverter     ``flow/common/detail_place.tcl``
   or buffer before it) placed beside its pin, 172 cells
   one site of padding during the top's global placement    ``flow/common/global_place.tcl``
   layout reserve on lane inputs 0.60 ns, hold bounds on    ``constraints/pwu_top.lane_budgets.sdc``
   every captured lane output
   =======================================================  ====================================

The lane placed with spread pins routed with 0 violations, at +0.013 ns
setup and +0.069 ns hold in the flow's final report. The top's final global
route had no overflow after 2 rounds, the router left 0 violations and 0
antenna violations, and the flow's final report read +0.103 ns setup and
+0.071 ns hold. The capture registers alone, with the pins still in bands,
had left 13 to 19 tracks over.

The flat run (``make flat-timing``, the flow's SPEF) first found 28 budget
misses over its six sessions with the reserve at 0.50 ns and hold bounds on
the status and retired-row outputs only: ``row_wr_count`` into ``u_lane2``
and ``u_lane3`` arrived at 1.835 and 1.857 ns against 1.8 ns, and
``coef_ready`` of ``u_lane0`` and ``u_lane1`` and the run outputs of
``u_lane0`` reached their capture registers 2 to 26 ps early. With the
reserve at 0.60 ns and the hold bounds on every captured output it found
none.

3. The change of the hold register
==================================

The top's equivalence proof came back undecided on the first RTL of the
beats, because ``coef_beat`` = 3 indexed past the end of the hold register.
With the beats shifted out of the hold register instead (commit 16ecced)
the top has 9,953 cells rather than 10,060, and the same flow left 9 to 11
tracks over at the final global route. The fixes of section 2 had therefore
left little margin. Quick trials of the placement density and of the pin
region, each judged at the final global route, gave no setting to keep.

.. table:: Trials on the RTL of 16ecced, 30.24 um channels

   ====================================================  =====================
   Trial                                                 Tracks over
   ====================================================  =====================
   placement density 0.72                                11
   placement density 0.60                                678
   placement density 0.66                                57
   placement density 0.78                                37
   placement density 0.84                                27
   source and pose pins between the lanes' middles       49
   ====================================================  =====================

4. Channels between the lanes
=============================

The three channels between the lanes held 128,547 um2 of rows in the top's
own area and were 4.8% used. At six rows (22.68 um) rather than eight their
rows shrink, and the floorplan gives the area to the west region, which is
122.40 um wide at the same 64% rather than 116.64 um. The final global route
then had no overflow after its first round. A trial at 18.90 um (five rows)
also routed, with a west region of 125.28 um and +0.020 ns setup.

.. table:: Top at 64% with 22.68 um channels (commit c0c9979)

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   utilization of the top's rows      63.9%
   west region                        122.40 um
   die                                3,296.16 x 1,777.44 um (5,858,800 um2)
   aspect ratio                       1.85
   final global route                 no overflow after 1 round
   router and antenna violations      0 and 0
   flow's final setup / hold          +0.169 ns / +0.077 ns
   after placement repairs            77.7% (ceiling 70%, listed)
   =================================  ==============================

The flat run on the flow's SPEF found no budget miss and no negative slack
in any of its six sessions.

.. table:: Flat run of commit c0c9979, the flow's SPEF

   =====  ======  ==========  =========  ==============  =============  =============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   =====  ======  ==========  =========  ==============  =============  =============
   func   slow    +0.023      +0.232     +0.662          +0.867         0
   func   typ     +1.353      +0.138     +2.535          +0.511         0
   func   fast    +1.771      +0.012     +3.534          +0.316         0
   shift  slow    +0.913      +0.232     +27.213         +0.867         0
   shift  typ     +3.223      +0.138     +29.085         +0.511         0
   shift  fast    +4.454      +0.012     +30.084         +0.316         0
   =====  ======  ==========  =========  ==============  =============  =============

5. Reset release to the lanes
=============================

In the flat run of section 4 the lanes' reset pins were released at 1.512
to 2.394 ns against their budget of 2.4 ns (``u_lane2`` 6 ps inside it).
The release left the synchronizer through the OR gate with ``scan_mode`` and
reached the lanes through the repair buffers of the reset net of all 2,441
top registers. Two changes went in at the cause (commit e13fcda): every top
register's reset moves behind a buffer, so the lanes' pins keep the
synchronizer's own net, and the OR gate and both synchronizer stages stand
beside the lane edge level with the middle of the four reset pins. On the
flow's extracted wires the release now reaches ``u_lane2`` at 0.96 ns and
``u_lane0`` at 1.24 ns. With the first change alone it still took 1.97 ns,
because the gate stood where the top's registers had drawn it.

.. table:: Top at 64% with the reset changes (commit e13fcda)

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   final global route                 no overflow after 1 round
   router and antenna violations      0 and 0
   flow's final setup / hold          +0.097 ns / +0.059 ns
   after placement repairs            77.8% (ceiling 70%, listed)
   =================================  ==============================

The flat run of this layout found 6 budget misses, all small:
``run_credit`` into ``u_lane0`` and ``u_lane1`` arrives at 1.006 and 1.015 ns
against 1.0 ns at the slow corner in both modes, and ``u_lane0``'s
``scan_out`` reaches the top 26 ps early at the typical corner in both modes.
The run-credit registers in the east region are clocked 0.57 ns after the
lanes' mean as the flat run counts it, where the layout's reserve allows
0.24 ns. A trial that delayed each lane's clock pin by four ``sg13g2_buf_8``
(0.43 ns at the slow corner) moved the misses to the other side: the run
outputs of ``u_lane2`` and ``u_lane3`` reached their capture registers at
up to 1.422 ns against 1.3 ns, and 16 budgets were missed. It is not kept,
and the six misses are listed in the pending list. Crossing slack stayed
positive in every session.

The repairs after placement still take the top's rows to 77.8%, over the
check's ceiling of 70%, and that item stays in the pending list. Sign-off of
this layout is R31.
