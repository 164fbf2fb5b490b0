.. ----------------------------------------------------------------------------
.. flat_timing.rst    top and lanes timed flat, lane budgets per instance
.. ----------------------------------------------------------------------------

================================================
Flat timing across the top and the four lanes
================================================

1. Run
======

Sign-off times the top against the lane's Liberty view, so it sees no path
inside a lane and does not judge whether the top keeps the lane's budgets.
The flat run reads the top's netlist and the lane's netlist, links the top
with its four lane instances, reads the top's parasitics and the lane's
parasitics once for each instance (``read_spef -path u_laneN``), and times
the whole design with the top's constraints and their 5% on-chip
variation. Each mode (``func`` with ``clk`` at 6.45 ns, ``shift`` at 40 ns)
and each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C) runs in a
session of its own, with the parasitics of that corner at both levels. The
SRAMs take their fast_1p32V_m55C view at the fast corner.

Every lane pin is then listed with the worst setup and hold slack through
it (``crossing.tsv``), taken at the leaf pins on the far side of the edge:
the lane's first cells for an input, the top's loads for an output. The ten
worst paths of each kind are written in full.

Each instance is also held to the lane's port budgets (the
``[[timing.port]]`` entries of the lane's sign-off configuration for the
mode), counted from that instance's mean clock arrival over its flops. The
configuration applies its budgets in both modes, and gives the scan pins
3.0 ns in ``func`` and 10.0 ns in ``shift``.

* An input's late and early arrival at the pin, taken at the top's driver,
  must lie inside the budget window. The arrival at the lane's first cells
  is listed beside it (``at_cell``).
* An output's required time at the lane's driver gives the share that the
  top takes: period + reference - setup uncertainty - required time, which
  must not exceed the budget, and reference + hold uncertainty - hold
  required time, which must not fall below its least value.

The run fails on any of the findings in the table below.

.. table:: Findings that fail the flat run

   ===============  ==========================================  ============================================
   Check            Finding                                     Accepted
   ===============  ==========================================  ============================================
   Crossing slack   negative setup or hold slack at a lane pin  never
   Budgets          a figure outside its window                 while the pending list names
                                                                ``flat_timing_RUN_lane_budgets``
                                                                (RUN is routed, signoff or placed)
   SPEF reading     any warning of the reader                   never
   Annotation       a driver without parasitics                 the window SRAMs' ``A_DOUT`` pins, which
                                                                have no load (128 in each lane)
   Untimed pins     a lane pin without a timed path             ``clk``, ``scan_en`` (0 in ``func``, 1 in
                                                                ``shift``), ``lane_index`` (tied), and
                                                                ``rst_n`` in ``shift`` (1 through
                                                                ``scan_mode``), each seen to hold its value
   ===============  ==========================================  ============================================

The target is ``make flat-timing``. Once both levels are routed it reads
their ``final.v`` and ``final_CORNER.spef``, and before that each level's
placed estimates. With ``FLAT_PARASITICS=signoff`` (or ``make
flat-timing-signoff``) it reads sign-off's own extraction of both levels
instead, ``parasitics/CORNER.spef`` of each level's sign-off run.
``FLAT_LANE_SPEF`` and ``FLAT_TOP_SPEF`` can name any other files. Each
session's summary names the netlists and SPEF files that it read, and the
report lists them with the start of their SHA-256 hash. The six routed
sessions took 253 s, two at a time with two threads each (``make -j2
CHECK_THREADS=2``).

2. Parasitics of each corner
============================

The final stage extracts each level once with the platform's calibrated
rules (the kit's ``IHP_rcx_patterns.rules``) and writes a SPEF for every
corner from that extraction, with wire resistance and capacitance scaled by
the factors in the table below. The files differ only in their ``*R_UNIT``
and ``*C_UNIT`` lines, which both timers apply to every value. Sign-off
writes its own corners in the same way.

.. table:: Corner factors against the nominal extraction

   ======  ==========  ===========
   Corner  Resistance  Capacitance
   ======  ==========  ===========
   slow    1.17        1.11
   typ     1.00        1.00
   fast    0.83        0.89
   ======  ==========  ===========

Resistance follows the sheet resistance of Metal2 to Metal5 in the SG13G2
Process Specification (Rev. 1.2, section 2.13), 73, 88 and 103 mohm/sq as
minimum, target and maximum. The kit's minimum and maximum OpenRCX rules
spread these layers by the same 17%. One factor serves every layer and the
vias, although Metal1 spreads by 23% and TopMetal2 by 32%.

Capacitance follows the kit's minimum, nominal and maximum OpenRCX rules
(``ihp-sg13g2.min.magic.rules`` and its two companions). Extracted with each
of them, the total wire capacitance of the routed lane came to 0.889 and
1.114 times the nominal, and that of the routed top to 0.885 and 1.114.
Those rules are not used for extraction outright, because their nominal
file reads 2.7 (lane) to 2.9 (top) times the capacitance of the calibrated
rules. The specification's area capacitances between metals spread further
(54, 68 and 82 aF/um², section 2.17), but they leave out the fringe and
coupling capacitance that dominate the thin metals.

The platform's wire values, which every stage reads with its constraints,
also set the via layers to 2 ohm a cut (Via1 to Via4) in the database, and
extraction had taken that. The final stage now sets the technology LEF's
cut resistance before it extracts, as sign-off does: 22 ohm for Cont, 20
ohm for Via1 to Via4, 4.0 ohm for TopVia1 and 2.2 ohm for TopVia2. These are
the specification's maxima (section 2.14).

Sign-off writes its slow and fast files with capacitance scaled by 1.12 and
0.88 and resistance unchanged. The table below sums the wire capacitance
and resistance of every net in each file, over all nets and over the 500
nets of largest capacitance, as a ratio to sign-off's typical file of the
same level.

.. table:: Total wire capacitance (C) and resistance (R) against sign-off's typical extraction

   =====  ===========================  =========  =========  ===========  ===========
   Level  File                         C, all     R, all     C, 500 nets  R, 500 nets
   =====  ===========================  =========  =========  ===========  ===========
   lane   layout, before (2 ohm vias)  1.035      0.204      1.004        0.538
   lane   layout typ                   1.035      0.996      1.004        0.996
   lane   layout slow                  1.149      1.165      1.115        1.165
   lane   layout fast                  0.921      0.826      0.894        0.827
   lane   sign-off slow                1.120      1.000      1.120        1.000
   lane   sign-off fast                0.880      1.000      0.880        1.000
   top    layout, before (2 ohm vias)  1.000      0.271      0.992        0.370
   top    layout typ                   1.000      0.995      0.992        0.994
   top    layout slow                  1.110      1.164      1.101        1.163
   top    layout fast                  0.890      0.826      0.883        0.825
   top    sign-off slow                1.120      1.000      1.120        1.000
   top    sign-off fast                0.880      1.000      0.880        1.000
   =====  ===========================  =========  =========  ===========  ===========

The final stage was run again on copies of both signed-off routed
databases, and only that stage (and the top's clock report after it) ran.
Its own report changed as the table below gives. The lane now misses setup
at the slow corner by 2 ps (``u_win_mem`` read data, as before), where
sign-off's run of the lane on its own extraction gave +0.164 ns (R14).

.. table:: Final-stage slack of each level, one extraction against one per corner (ns)

   =====  ======  ============  ===========  ===========  ==========
   Level  Corner  Setup before  Setup after  Hold before  Hold after
   =====  ======  ============  ===========  ===========  ==========
   lane   slow    +0.156        -0.002       +0.216       +0.250
   lane   typ     +1.606        +1.542       +0.172       +0.174
   lane   fast    +2.156        +2.182       +0.089       +0.069
   top    slow    +0.220        +0.218       +0.234       +0.240
   top    typ     +1.242        +1.247       +0.147       +0.147
   top    fast    +1.769        +1.786       +0.072       +0.064
   =====  ======  ============  ===========  ===========  ==========

3. Results on the signed-off layouts
====================================

The run used the routed netlists of the layouts that passed sign-off (R14
and R23), lane ``final.v`` f0b599e06ae9 and top ``final.v`` 2430b240ad4d,
with the files that the final stage now writes from their databases (lane
slow, typ and fast c3a48e3e90cc, 2ab3c5ee2ae2 and dca7c9fe53f2, top
84df964de121, 24b09432fab8 and 17e9c8095e45). The tables of this section,
but the last, are written by the flat run's report
(``build/checks/flat/routed_report.rst`` and ``signoff_report.rst``) and
copied unchanged. The column of other misses counts the findings of the
other checks of section 1.

.. table:: Whole design and lane-crossing paths, the layout's extraction

   =====  ======  ==========  =========  ===================  ==================  =============  ============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses  Other misses
   =====  ======  ==========  =========  ===================  ==================  =============  ============
   func   slow    -0.033      +0.253     -0.033               +0.424              61             1
   func   typ     +1.204      +0.168     +2.274               +0.274              26             0
   func   fast    +1.777      +0.059     +3.377               +0.142              6              0
   shift  slow    +0.440      +0.253     +26.844              +0.424              59             0
   shift  typ     +2.906      +0.168     +28.824              +0.274              26             0
   shift  fast    +4.283      +0.059     +29.927              +0.142              6              0
   =====  ======  ==========  =========  ===================  ==================  =============  ============

One lane-crossing path fails, at the slow corner in ``func``, and the make
target now fails on it. The window data bit ``win_data[13]`` leaves a
register of ``u_row_dist`` that is clocked 0.34 ns after the capturing
register, passes three ``buf_1`` repeaters of 0.89 to 1.05 ns each and
``u_lane0``'s own ``buf_4``, and reaches ``u_win_mem.capture_data[13]``
33 ps late. It is the
whole design's worst setup path. The same pin had +0.756 ns on one
extraction with 2 ohm vias. Every other crossing path meets timing in every
session. No reader warning was given, and the 512 drivers without
parasitics in each session are the window SRAMs' ``A_DOUT`` pins.

With sign-off's extraction of the same layouts (lane slow, typ and fast
4a66bc2ae934, 0f777f380388 and f99c695751ef, top 3e1b79150fda, 1484322e423e
and 2a12c7bbe442) every crossing path meets timing. The worst is the same
pin, with 15 ps to spare at the slow corner.

.. table:: Whole design and lane-crossing paths, sign-off's extraction

   =====  ======  ==========  =========  ===================  ==================  =============  ============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses  Other misses
   =====  ======  ==========  =========  ===================  ==================  =============  ============
   func   slow    +0.016      +0.249     +0.015               +0.425              62             0
   func   typ     +1.211      +0.157     +2.317               +0.287              26             0
   func   fast    +1.771      +0.070     +3.352               +0.135              6              0
   shift  slow    +0.365      +0.249     +26.950              +0.425              60             0
   shift  typ     +2.863      +0.157     +28.867              +0.287              26             0
   shift  fast    +4.240      +0.070     +29.902              +0.135              6              0
   =====  ======  ==========  =========  ===================  ==================  =============  ============

The table below gives, for each port group, the instances that missed its
budget in each session of the layout's extraction. In ``shift`` the same
groups miss as in ``func``, except ``rst_n``, which scan mode holds.

.. table:: Instances that missed each port group's budget, the layout's extraction

   ====================  =========  ========  =========  ==========  =========  ==========
   Port group            func slow  func typ  func fast  shift slow  shift typ  shift fast
   ====================  =========  ========  =========  ==========  =========  ==========
   ``cfg_fill``          2, 3       2, 3      -          2, 3        2, 3       -
   ``coef_data``         all        0, 2, 3   -          all         0, 2, 3    -
   ``coef_parity``       0, 2, 3    -         -          0, 2, 3     -          -
   ``coef_ready``        all        all       2          all         all        2
   ``coef_slot_base``    all        3         -          all         3          -
   ``coef_valid``        2, 3       -         -          2, 3        -          -
   ``row_ret_count``     all        0, 1, 3   -          all         0, 1, 3    -
   ``row_ret_parity``    0, 1, 3    0         -          0, 1, 3     0          -
   ``row_wr_count``      all        -         -          all         -          -
   ``row_wr_parity``     0, 1, 3    -         -          0, 1, 3     -          -
   ``rst_n``             2, 3       -         -          -           -          -
   ``run_data``          1, 2, 3    -         -          1, 2, 3     -          -
   ``run_valid``         all        all       all        all         all        all
   ``scan_in``           0, 3       0         0          0, 3        0          0
   ``scan_out``          2, 3       -         -          2, 3        -          -
   ``stat_clamp_count``  3          3         -          3           3          -
   ``win_beat``          0, 1, 2    0         -          0, 1, 2     0          -
   ``win_data``          all        0, 1      -          all         0, 1       -
   ``win_slot``          all        0         -          all         0          -
   ``win_valid``         0, 1, 2    0, 1      -          0, 1, 2     0, 1       -
   ====================  =========  ========  =========  ==========  =========  ==========

The budget table below gives the worst figure of each group over the four
instances at the slow corner in ``func``. The report holds the same table
for every session.

.. table:: Lane budgets on the four instances, mode func, slow corner

   ====================  ===  ===========  =========  ==========  =========
   Port group            Dir  Budget (ns)  Late (ns)  Early (ns)  Missed on
   ====================  ===  ===========  =========  ==========  =========
   ``cfg_fill``          in   0.0 to 1.8   3.889      0.559       2, 3
   ``coef_data``         in   0.0 to 1.8   4.203      0.445       all
   ``coef_parity``       in   0.0 to 1.8   1.963      0.538       0, 2, 3
   ``coef_slot_base``    in   0.0 to 1.8   3.417      0.502       all
   ``coef_valid``        in   0.0 to 1.8   1.882      0.900       2, 3
   ``row_wr_count``      in   0.0 to 1.8   3.057      1.012       all
   ``row_wr_parity``     in   0.0 to 1.8   2.984      1.210       0, 1, 3
   ``rst_n``             in   0.0 to 2.4   2.825      1.410       2, 3
   ``run_credit``        in   0.0 to 1.0   0.536      0.136       -
   ``scan_in``           in   0.0 to 3.0   4.150      -0.002      0, 3
   ``win_beat``          in   0.0 to 1.8   3.861      0.756       0, 1, 2
   ``win_data``          in   0.0 to 1.8   4.032      0.583       all
   ``win_slot``          in   0.0 to 1.8   3.867      0.629       all
   ``win_valid``         in   0.0 to 1.8   3.246      0.730       0, 1, 2
   ``coef_ready``        out  0.0 to 1.8   5.030      0.662       all
   ``row_ret_count``     out  0.0 to 1.8   4.525      0.810       all
   ``row_ret_parity``    out  0.0 to 1.8   3.353      0.831       0, 1, 3
   ``run_data``          out  0.0 to 1.0   1.132      0.405       1, 2, 3
   ``run_first``         out  0.0 to 1.0   0.873      0.623       -
   ``run_valid``         out  0.0 to 1.0   4.294      0.456       all
   ``scan_out``          out  0.0 to 3.0   4.376      0.316       2, 3
   ``stat_clamp_count``  out  0.0 to 1.8   3.483      0.068       3
   ====================  ===  ===========  =========  ==========  =========

Against the run on one extraction with 2 ohm vias, the slow corner lost
most of its crossing margin, and the fast corner changed little. The table
below compares the two on mode ``func``.

.. table:: Flat run of the signed-off layouts in mode func, before and after

   ======  ===============  ===========  ==========  ==============  =============  =============
   Corner  Parasitics       Setup (ns)   Hold (ns)   Crossing setup  Crossing hold  Budget misses
   ======  ===============  ===========  ==========  ==============  =============  =============
   slow    one extraction   +0.16        +0.20       +0.481          +0.396         58
   slow    per corner       -0.033       +0.253      -0.033          +0.424         61
   fast    one extraction   +1.77        +0.06       +3.386          +0.153         6
   fast    per corner       +1.777       +0.059      +3.377          +0.142         6
   ======  ===============  ===========  ==========  ==============  =============  =============

4. Parasitic annotation
=======================

The first routed run was made on copies of a layout that was still being
iterated (lane ``final.v`` e3e6db9707dd with SPEF 2d8dec0d561e, top
be421774eb21 with caeb6488f670). Five nets of those SPEF files named a pin
that the netlist put on another net, 20 reader warnings in all, and five
tie cells were left without parasitics.

Scan stitching had moved the lane's ``scan_out[0]`` port (the top's
``scan_out[20]``) from its RTL tie to the last flop of its chain, and the
tie's net kept the port's name in the database. The netlist writer renamed
that net (``net_scan_out_0_``) and wrote ``assign scan_out[0] = net5999``,
while the SPEF kept the name ``scan_out[0]``, which the timer takes for the
port's net. So the tie's own net had no parasitics, and the port's net was
given the tie and its load as pins. The tree stage of each level now
renames such a net (``scan_out_0_inner``), and the layouts that passed
sign-off were built that way. The final stage also stops before writing
parasitics if a net holds a port's name off its port. It passes on both
routed levels and stopped on the routed lane with the tie net's old name
put back.

The flat run now fails on both symptoms. On the iterated copies, mode
``func`` at the slow corner, it reported 25 such misses: the 20 warnings
and the tie cells ``_67117_`` of each lane and ``_14880_`` of the top. On
the signed-off layouts it finds none, with either extraction. The check of
untimed pins was seen to fail on a copy of a session's table in which
``u_lane2/scan_en`` held no value.

5. Diagnosis
============

The budget misses have three causes, all on the top's side of the edge.
The figures below were read on the iterated copies, and the failing
crossing path of section 3 shows the first cause.

* Broadcast inputs (``coef_*``, ``cfg_fill``, ``win_*``, ``row_wr_*``).
  The top's registers are clocked 2.22 to 2.28 ns after the edge, 0.12 to
  0.24 ns after the lanes' means of 2.04 to 2.10 ns, and their nets are
  driven through chains of ``buf_1`` repeaters.
  ``u_plane_seq.coef_data[71]`` to ``u_lane0`` took 0.79 ns of clock to
  output and three repeaters of 0.68 to 0.84 ns each, and
  ``u_row_dist.win_data[44]`` three of 0.75 to 0.99 ns. The budget allows
  1.2 ns of wire for 1,600 um.
* Outputs used without a register at the top. ``coef_ready`` passes 15
  cells of the plane sequencer before ``u_plane_seq.planes[31]``,
  ``row_ret_count`` 12 of the distributor before ``u_row_dist.row_grant``,
  and ``run_valid`` 13 of the strip writer before
  ``u_strip_buf3.strip_row[4]``. The budgets allow one gate
  (``coef_ready``) or none. These paths still meet timing because the lane
  launches each of them from a register at its pin.
* Scan pins of ``u_lane3``, the farthest from the south scan pins, which
  take the wire of the whole lane stack in mode ``func``.

The lanes have covered what the top took on every crossing path but one.
A lane rebuilt on its budgets alone could lose that margin, because its
sign-off holds it only to the budgets.

6. Timer
========

The router's own timer was used first. On the iterated copies it gave a
worst setup slack of -0.38 ns inside ``u_lane0``, where the lane alone
meets timing. One of those paths was timed four ways, as the table below
gives.

.. table:: One lane path, four ways (slow corner)

   ==========================  ===============  ================  ========================
   Timer and design            Path slack (ns)  Worst setup (ns)  ``_43982_`` A2 to Y (ns)
   ==========================  ===============  ================  ========================
   router's timer, lane alone  +0.095           +0.04             0.137
   open timer, lane alone      +0.095           +0.04             0.137
   open timer, flat            +0.095           +0.05             0.137
   router's timer, flat        -0.377           -0.38             0.165
   ==========================  ===============  ================  ========================

The path runs from ``u_lane0/lane_position[0]`` to
``u_lane0/u_hom_eval.row_dn[42]``. In the router's flat session, with the
hierarchy kept or flattened, many lane cells took 10 to 50% more delay at
the same input slew and load, so the flat run uses the open timer (OpenSTA)
instead. On the placed estimates the two agreed on the worst slack (-0.11
and -0.58 ns at the slow corner, total negative setup slack -2.64 against
-1.92 ns), so the fault follows the extracted lane parasitics read under
``-path``.

7. Placed results
=================

Before the levels were routed, the run used each level's placed netlist
(lane 026ddb1ae79e, top 8d5fd5b71d25) with the router's placement
estimates and ideal clocks, in mode ``func`` at the slow and fast corners.
The table below gives its figures, which are estimates.

.. table:: Placed, estimated parasitics, ideal clocks

   ======  ===========  ==========  ===========================  ===================
   Corner  Worst setup  Worst hold  Worst crossing setup         Budget misses
   ======  ===========  ==========  ===========================  ===================
   slow    -0.11 ns     -0.58 ns    -0.032 ns, u_lane3/rst_n     23
   fast    +1.87 ns     -0.23 ns    +3.144 ns                    3
   ======  ===========  ==========  ===========================  ===================

Hold was not repaired before the clock tree, and the reset release into
``u_lane3`` missed by 32 ps. Both were met once routed. The estimate left
9,602 drivers without parasitics (about 2,050 in each lane, where the open
flow's estimate on the same placement left 138), so the placed run would
now fail the annotation check. It was not run again.

8. Not checked
==============

* Temperature. Wire resistance rises by 3,500 ppm/K (Metal2 to Metal5,
  specification section 2.13), about 35% from 25 °C to 125 °C, and no
  corner applies it. Sign-off's extraction does not either.
* One factor scales every metal and every via. Metal1 and TopMetal2 spread
  further than the factor, and vias are at the specification's maximum
  before scaling.
* The lane's typical file reads 3.5% more total capacitance than sign-off's
  typical file of the same layout (0.4% on its 500 largest nets). The cause
  was not looked into.
* The arrival at an input is taken at the top's driver, so the wire delay
  across the edge counts to neither side. The ``at_cell`` figure, which
  counts all of it to the top, was up to 0.649 ns later
  (``u_lane0/win_slot[2]``, slow corner, ``func``).
* The budget's driver (``sg13g2_buf_4``) and load (30 fF) were not compared
  with the real driver and load of each pin.
* The lane's timing views were not written again from the new files, and
  the top's final stage was run with the earlier views. The top's stages
  are keyed on those views, so taking the change up reruns the whole top.
* Sign-off was not run again. It extracts on its own and does not read
  these files.

9. Release run R32
==================

The release run R32 (commit cc600e2) ran both forms of the flat run on the
routed netlists of the 64% layout, lane ``final.v`` c0f1bab0bffa and top
``final.v`` 4c1d7966ae39. The lanes now carry ``coef_beat`` and a 64-bit
``coef_data``, and the budgets apply to the beat index like the rest of the
``coef_*`` group. On the flow's SPEF files (lane slow, typ and fast
c575b7e2bcfc, 7a36989e28f0 and 69dde6917a81, top fd93a3e2f240, 2607a782e853
and d1b80ee59954) the report gave the figures below.

.. table:: Whole design and lane-crossing paths, the layout's extraction, R32

   =====  ======  ==========  =========  ===================  ==================  =============  ============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses  Other misses
   =====  ======  ==========  =========  ===================  ==================  =============  ============
   func   slow    +0.023      +0.153     +0.978               +0.461              2              0
   func   typ     +1.021      +0.120     +3.002               +0.279              1              0
   func   fast    +1.608      +0.064     +3.888               +0.173              0              0
   shift  slow    +0.691      +0.153     +27.731              +0.461              2              0
   shift  typ     +3.092      +0.120     +29.552              +0.279              1              0
   shift  fast    +4.402      +0.064     +30.438              +0.173              0              0
   =====  ======  ==========  =========  ===================  ==================  =============  ============

The six budget misses are those that R30 found on the same layout, and the
pending list named them under ``flat_timing_lane_budgets`` (since commit
07f0a89 ``flat_timing_routed_lane_budgets``), so the step passed. The report lists them so::

  func slow: u_lane0/run_credit takes 1.006 ns, budget 1.00 ns
  func slow: u_lane1/run_credit takes 1.015 ns, budget 1.00 ns
  func typ: u_lane0/scan_out[1] gives -0.026 ns, least 0.00 ns

The same three come again in mode ``shift``. Every other group of every
instance is inside its window, and the worst figure of each group at the
slow corner is given below.

.. table:: Lane budgets on the four instances, mode func, slow corner, layout's extraction, R32

   ====================  ===  ===========  =========  ==========  =========
   Port group            Dir  Budget (ns)  Late (ns)  Early (ns)  Missed on
   ====================  ===  ===========  =========  ==========  =========
   ``cfg_fill``          in   0.0 to 1.8   1.259      0.678       -
   ``coef_beat``         in   0.0 to 1.8   1.442      0.688       -
   ``coef_data``         in   0.0 to 1.8   1.608      0.448       -
   ``coef_parity``       in   0.0 to 1.8   1.365      0.818       -
   ``coef_slot_base``    in   0.0 to 1.8   1.629      0.639       -
   ``coef_valid``        in   0.0 to 1.8   1.118      0.712       -
   ``row_wr_count``      in   0.0 to 1.8   1.343      0.667       -
   ``row_wr_parity``     in   0.0 to 1.8   1.273      0.831       -
   ``rst_n``             in   0.0 to 2.4   1.944      0.809       -
   ``run_credit``        in   0.0 to 1.0   1.015      0.488       0, 1
   ``scan_in``           in   -0.2 to 3.0  1.864      0.086       -
   ``win_beat``          in   0.0 to 1.8   1.493      0.699       -
   ``win_data``          in   0.0 to 1.8   1.556      0.543       -
   ``win_slot``          in   0.0 to 1.8   1.379      0.707       -
   ``win_valid``         in   0.0 to 1.8   1.393      0.666       -
   ``coef_ready``        out  0.0 to 1.8   1.056      0.611       -
   ``row_ret_count``     out  0.0 to 1.8   1.193      0.612       -
   ``row_ret_parity``    out  0.0 to 1.8   1.109      0.678       -
   ``run_data``          out  0.0 to 1.3   1.070      0.118       -
   ``run_first``         out  0.0 to 1.3   0.743      0.183       -
   ``run_valid``         out  0.0 to 1.3   0.951      0.138       -
   ``scan_out``          out  0.0 to 3.0   2.660      0.335       -
   ``stat_clamp_count``  out  0.0 to 1.8   1.136      0.603       -
   ====================  ===  ===========  =========  ==========  =========

On sign-off's extraction of the same layouts (lane slow, typ and fast
d4e5e48554d0, 1d4d9012788e and f6093b9c37a1, top 5927b55985f5, 7e4554ad6dda
and 5b7d783a8057) no budget was missed and every other check passed.

.. table:: Whole design and lane-crossing paths, sign-off's extraction, R32

   =====  ======  ==========  =========  ===================  ==================  =============  ============
   Mode   Corner  Setup (ns)  Hold (ns)  Crossing setup (ns)  Crossing hold (ns)  Budget misses  Other misses
   =====  ======  ==========  =========  ===================  ==================  =============  ============
   func   slow    +0.071      +0.207     +1.088               +0.547              0              0
   func   typ     +1.050      +0.120     +3.005               +0.327              0              0
   func   fast    +1.619      +0.060     +3.798               +0.200              0              0
   shift  slow    +0.576      +0.207     +27.740              +0.547              0              0
   shift  typ     +3.039      +0.120     +29.555              +0.327              0              0
   shift  fast    +4.373      +0.060     +30.348              +0.200              0              0
   =====  ======  ==========  =========  ===================  ==================  =============  ============

That make step failed. The report ends::

  0 crossing, untimed or parasitics misses, 0 budget misses
  no budget miss, so the row flat_timing_lane_budgets must be removed

The check that a listed miss still occurs is made on each run alone, while
both runs read one pending key. Since commit 07f0a89 each parasitics source
has its own key (``flat_timing_routed_lane_budgets`` and
``flat_timing_signoff_lane_budgets``), and in R33 both steps passed with the
same figures. The least margins on sign-off's extraction are
0.079 ns to a late bound (``u_lane1/run_credit``, slow) and 0.024 ns to an
early bound (``u_lane0/scan_out``, typical).

Against the release run of the 42% layout (R28) the 64% layout gained
crossing slack at every corner and lost 40 to 58 ps of whole-design setup
slack at the slow corner. The table below compares the two in mode
``func``.

.. table:: Flat run in mode func, R28 (42%) against R32 (64%)

   ======  ===========  =====  ==========  =========  ==============  =============  =============
   Corner  Parasitics   Run    Setup (ns)  Hold (ns)  Crossing setup  Crossing hold  Budget misses
   ======  ===========  =====  ==========  =========  ==============  =============  =============
   slow    layout's     R28    +0.063      +0.175     +0.819          +0.340         0
   slow    layout's     R32    +0.023      +0.153     +0.978          +0.461         2
   slow    sign-off's   R28    +0.129      +0.174     +0.816          +0.355         0
   slow    sign-off's   R32    +0.071      +0.207     +1.088          +0.547         0
   fast    layout's     R28    +1.758      +0.055     +3.635          +0.105         0
   fast    layout's     R32    +1.608      +0.064     +3.888          +0.173         0
   fast    sign-off's   R28    +1.750      +0.052     +3.559          +0.117         0
   fast    sign-off's   R32    +1.619      +0.060     +3.798          +0.200         0
   ======  ===========  =====  ==========  =========  ==============  =============  =============

The two steps took 507 s and 453 s. No reader warning was given, and the
512 drivers without parasitics in each session are the window SRAMs'
``A_DOUT`` pins.
