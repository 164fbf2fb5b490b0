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
the whole design with the top's functional constraints
(``pwu_top.func.sdc``, 5% on-chip variation, ``clk`` at 6.45 ns). Each
corner runs in a session of its own: slow_1p08V_125C with the SRAMs'
slow_1p08V_125C view, and fast_1p32V_m40C with their fast_1p32V_m55C view.

Every lane pin is then listed with the worst setup and hold slack through
it (``crossing.tsv``), taken at the leaf pins on the far side of the edge:
the lane's first cells for an input, the top's loads for an output. The ten
worst paths of each kind are written in full.

Each instance is also held to the lane's port budgets (the
``[[timing.port]]`` entries of the lane's sign-off configuration for mode
``func``), counted from that instance's mean clock arrival over its flops.

* An input's late and early arrival at the pin, taken at the top's driver,
  must lie inside the budget window. The arrival at the lane's first cells
  is listed beside it (``at_cell``).
* An output's required time at the lane's driver gives the share that the
  top takes: period + reference - setup uncertainty - required time, which
  must not exceed the budget, and reference + hold uncertainty - hold
  required time, which must not fall below its least value.

The target is ``make flat-timing``. It uses the routed ``final.v`` and
``final_CORNER.spef`` of both levels once they exist, and otherwise each
level's placed database (netlist and placement estimates written in one
session of the router, ideal clocks). It fails on a negative crossing slack,
a budget miss, or a lane pin that is not timed, except ``clk``, ``scan_en``
(case analysis) and ``lane_index`` (tied at the top).

2. Timer
========

The router's own timer was used first. On the routed files of section 3 it
gave a worst setup slack of -0.38 ns inside ``u_lane0``, where the lane
alone meets timing. One of those paths was timed four ways.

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
``-path``. A routed flat run takes about 75 s to load and 2.7 min in all,
with both corners side by side in 1.8 GB each.

3. Routed results
=================

The routed run used the lane's ``final.v`` (e3e6db9707dd) and the top's
``final.v`` (be421774eb21), with their SPEF files (2d8dec0d561e and
caeb6488f670, one extraction for every corner), copied at one time while
the layout was still being iterated. Clocks were propagated.

.. table:: Whole design and lane-crossing paths, routed

   ======  ===========  ==========  =========================  =========================
   Corner  Worst setup  Worst hold  Worst crossing setup       Worst crossing hold
   ======  ===========  ==========  =========================  =========================
   slow    +0.05 ns     +0.23 ns    +0.353 ns, u_lane3/rst_n   +0.330 ns,
                                    (recovery)                 u_lane0/stat_clamp_count
   fast    +1.79 ns     +0.08 ns    +3.454 ns,                 +0.149 ns,
                                    u_lane2/scan_out           u_lane0/stat_clamp_count
   ======  ===========  ==========  =========================  =========================

No lane-crossing path fails at either corner. The worst setup path of the
whole design is inside the lanes, on the window SRAM read
(``u_win_mem.rd_data[80]``, +0.05 ns in every lane), against +0.044 ns for
the lane alone. 517 drivers have no parasitics: the unconnected ``A_DOUT``
pins of the window SRAMs (512) and five tie cells. Five nets of the lane's SPEF name a pin that
the routed netlist puts on another net (20 warnings in all).

The budgets were missed 59 times, 53 at the slow corner. The table gives the
worst figure over the four instances.

.. table:: Lane budgets on the four instances, routed, slow corner

   ==========  ===  ===========  =========  ==========  =========
   Port group  Dir  Budget (ns)  Late (ns)  Early (ns)  Missed on
   ==========  ===  ===========  =========  ==========  =========
   ==========  ===  ===========  =========  ==========  =========

At the fast corner ``run_valid`` took up to 1.717 ns on every instance, and
two inputs arrived just before the lane's mean clock (``scan_in[0]`` of
``u_lane0`` at -0.010 ns, ``run_credit`` of ``u_lane1`` at -0.001 ns).

4. Diagnosis
============

The misses have three causes, all on the top's side of the edge.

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

The crossing paths meet timing, so the lanes have covered what the top
took. A lane rebuilt on its budgets alone could lose that margin, because
its sign-off holds it only to the budgets.

5. Placed results
=================

Before the levels were routed, the run used each level's placed netlist
(lane 026ddb1ae79e, top 8d5fd5b71d25) with the router's placement
estimates and ideal clocks, so its figures are estimates. The estimate left
9,602 drivers without parasitics (about 2,050 in each lane, where the open
flow's estimate on the same placement left 138).

.. table:: Placed, estimated parasitics, ideal clocks

   ======  ===========  ==========  ===========================  ===================
   Corner  Worst setup  Worst hold  Worst crossing setup         Budget misses
   ======  ===========  ==========  ===========================  ===================
   slow    -0.11 ns     -0.58 ns    -0.032 ns, u_lane3/rst_n     23
   fast    +1.87 ns     -0.23 ns    +3.144 ns                    3
   ======  ===========  ==========  ===========================  ===================

Hold was not repaired before the clock tree, and the reset release into
``u_lane3`` missed by 32 ps. Both were met once routed.

6. Not checked
==============

* Mode ``shift`` was not run flat, and neither was the typical corner.
* The arrival at an input is taken at the top's driver, so the wire delay
  across the edge counts to neither side. The ``at_cell`` figure, which
  counts all of it to the top, was at most 0.12 ns later
  (``u_lane0/win_data[17]``).
* The budget's driver (``sg13g2_buf_4``) and load (30 fF) were not compared
  with the real driver and load of each pin.
* One extraction serves every corner, as the layout writes it.
* The files were copied from a layout that was still being iterated. The
  target must be run again on the final databases.

Signed-off files
================

The flat run was made again on the layouts that passed sign-off at both
levels (R14 and R23), with the routed netlists and each level's extracted
parasitics.

.. table:: Flat timing of the signed-off layouts

   ======  ==============  =============  ====================  ====================
   Corner  Worst setup     Worst hold     Crossing worst setup  Crossing worst hold
   ======  ==============  =============  ====================  ====================
   slow    +0.16 ns        +0.20 ns       +0.481 ns             +0.396 ns
   fast    +1.77 ns        +0.06 ns       +3.386 ns             +0.153 ns
   ======  ==============  =============  ====================  ====================

No lane-crossing path has negative slack at either corner. The lane's
written budgets were missed 64 times on the top's side of the boundary, for
the causes given above. They stand in the pending list until the top
registers the lanes' outputs before its decision logic and drives the
broadcast harder, or the budgets are written anew from these figures.
