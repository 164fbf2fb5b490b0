.. ----------------------------------------------------------------------------
.. handoff_views.rst    hand-off views of both levels, read back once
.. ----------------------------------------------------------------------------

=======================================
Hand-off views of the lane and the top
=======================================

1. Views
========

The chip takes ``pwu_top`` as one block, and the top takes ``pwu_lane`` four
times. ``make views`` builds both sets from the routed layouts into
``build/views/pwu_lane/`` and ``build/views/pwu_top/``, with a
``manifest.txt`` in each that gives every file's size and SHA-256. The
abstract, the timing views and the constraints are written from the routed
database by the router, each in a session of its own. The GDS, netlist and
parasitics are copies of the flow's files.

The run used copies of the routed layouts of both signed-off levels (lane
``final.v`` f0b599e06ae9, top ``final.v`` 2430b240ad4d). Only the new stages
ran, in 14 s, and a second build from scratch of those stages gave the same
SHA-256 for every file. The files of each set are listed below with their
sizes from the manifests.

.. table:: View sets

   ===============  =====================  ===========  ===========
   View             File                   Lane bytes   Top bytes
   ===============  =====================  ===========  ===========
   layout           ``LEVEL.gds``          41,242,508   66,648,262
   abstract         ``LEVEL.lef``          186,563      170,271
   timing, slow     ``LEVEL_slow.lib``     1,424,751    1,244,389
   timing, typical  ``LEVEL_typ.lib``      1,429,906    1,267,764
   timing, fast     ``LEVEL_fast.lib``     1,432,357    1,274,475
   netlist          ``LEVEL.v``            4,348,008    2,029,194
   parasitics       ``LEVEL_CORNER.spef``  52,166,086   34,764,981
   constraints      ``LEVEL.func.sdc``     199,407      166,456
   constraints      ``LEVEL.shift.sdc``    199,458      166,457
   ===============  =====================  ===========  ===========

The top's GDS holds the four lanes and the kit's SRAM layouts, merged in at
build time. Its abstract closes Metal1 to TopMetal2 over the whole outline of
3,512.16 x 1,800.12 um. The lanes and strip SRAMs cover most of the die and
the top's own wires fill the channels between them, so no track across the
block can be promised to the chip. The signal pins lie at the edges on their
own layers (Metal2 82, Metal3 83, Metal4 49, Metal5 166), and VDD and VSS are
the TopMetal2 straps. The lane's abstract closes Metal1 to TopMetal1.

Each Liberty view is written at one corner with the level's functional
constraints, propagated clocks and that corner's SPEF. The top's view reads
the lanes as their Liberty views of the same corner. Both are written
without driving cells on the inputs. The top's port constraints set one on
every input, so the top's model script skips that command while it reads
them. A slow-corner model written by a copy of the script that kept the
driving cells was byte-identical, so they make no difference to this model
writer. The fast views pair the cells' fast_1p32V_m40C model with the SRAMs'
fast_1p32V_m55C.

The constraints of each mode are written from the routed database after
the SPEF of all three corners and ``constraints/LEVEL.MODE.sdc`` are read,
with ``::clock_tree_built`` set. The port budgets then come out as plain
delays against one register's clock pin (``-reference_pin``), and no sourced
file or variable is left. A copy enters the set only after a Tcl
interpreter that knows nothing but the SDC 2.1 commands with their options
(and ``list`` and ``expr``) has read it through. Because the extracted wires
of every corner are read first, the copy can name another reference register
than ``build/lane/pwu_lane.sdc``, which the final stage writes from estimated
wires (``u_run_expand.exp_row_base[1]`` against ``u_hom_eval.diff_u0[17]``
for the lane's ``func`` mode). All other lines are the same.

2. Read-back
============

``make views-check`` reads every view once in a fresh session of a tool that
consumes it, and ``make views-check-broken`` runs the same sessions on
copies with one item taken out. The pin lists and a wrapper that
instantiates ``pwu_top`` once are written from the routed netlists, not from
the views. The results are listed below. Each check passed on the views and
rejected its broken copy, with the message shown.

.. table:: Read-back of the views

   =============  ===========================  =====================================  ===========================
   View           Session                      Result                                 Broken copy, message
   =============  ===========================  =====================================  ===========================
   top LEF        OpenROAD, tech and cell      380 signal pins (181 in, 199 out)      pin ``apb_psel`` removed,
                  LEF, wrapper linked          equal to the netlist's ports in name   "has no pin apb_psel"
                                               and direction, 7 layers closed,
                                               VDD and VSS on TopMetal2
   top Liberty    OpenSTA, one session a       380 pins as above at every corner.     pin ``apb_psel`` removed
                  corner, wrapper linked       ``clk``: 128 setup, 127 hold, 328      from the slow view, "has
                                               clock-to-output arcs. ``pclk``: 49,    no pin apb_psel"
                                               48 and 70
   lane LEF and   OpenROAD, one session a      17,216 instances of 55 masters all     pin ``run_credit`` removed
   Liberty        corner, routed top netlist   linked. 1,624 connected lane pin bits  from the LEF, four misses
                  linked against the lane's    (406 a lane) in both views, in the     ("u_lane0/run_credit is
                  and the kit's views          lane netlist's direction               connected ...")
   GDS            KLayout                      lane: 246 cells below the top. Top:    ``sg13g2_buf_1`` emptied,
                                               354 cells, ``pwu_lane`` placed 4       "placed 11293 times,
                                               times, the SRAMs 8 and 16. Every       empty"
                                               cell defined and not empty but the
                                               SRAMs' known empty cells (4 and 8)
   SDC, 4 files   OpenSTA, routed netlist      read with no warning, clocks as        a ``set_load`` on a missing
                  at the slow corner           defined (``clk`` 6.45 ns, ``pclk``     port, warning 366. A
                                               20 ns in ``func``, both 40 ns in       ``source`` line, refused by
                                               ``shift``)                             the command check
   SPEF, 6 files  OpenSTA, routed netlist      top: every driver annotated. Lane:     net ``_00001_`` removed
                  at the file's corner         128 drivers without parasitics at      from the top's slow SPEF,
                                               each corner, all on nets with no load  "drives _00001_, which has
                                                                                      no parasitics"
   =============  ===========================  =====================================  ===========================

The lane's 128 drivers without parasitics are the port A read outputs of
its four two-port SRAMs (``A_DOUT``, 32 bits each), which nothing reads. A
net that reaches no other pin and no port has no wire to extract, so the
check counts such drivers apart and fails on any other. The whole read-back
took 49 s and the broken copies 24 s.

3. Estimates and what was not read
==================================

The figures below rest on a model or were not read back.

- In the run above every SPEF of a level held the same extraction. Since
  the per-corner extraction, each corner's SPEF scales one extraction by the
  corner's resistance and capacitance factors (integration notes, section
  12.2), so it follows the kit's spread only as those factors do.
- The kit has Liberty views of both SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist``
  and ``RM_IHPSG13_2P_256x32_c2_bm_bist``) at slow_1p08V_125C,
  typ_1p20V_25C and fast_1p32V_m55C, with values of their own (the one-port
  read output at the smallest load and slew takes 5.13, 3.05 and 1.88 ns). No
  figure here rests on a typical-only SRAM model.
- Every arc of the top's Liberty view that passes a lane pin rests on the
  lane's views and is an estimate. Scan chains 0 to 19 run through the lanes,
  so the checks at ``scan_in[0]`` to ``scan_in[19]`` and the clock-to-output
  at ``scan_out[0]`` to ``scan_out[19]`` are among them. The flat timing
  record covers the top and the lanes together.
- The timing model leaves out path exceptions that name an end point with
  ``-to`` or ``-through``. The ``clk`` to ``pclk`` bounds of the top are
  therefore missing from its Liberty view, where a port path between the two
  clocks would be timed as a single-cycle path, which is too tight rather
  than too loose.
- Each lane's ``lane_index`` pins are tied at the top. The lane's Liberty
  view cannot carry these constants into the lane, so no path inside is
  disabled by them in the top's timing.
- OpenSTA's ``check_setup`` on both top constraint files lists ``rst_n`` and
  ``presetn`` without an input delay. The constraints bound them by
  ``set_max_delay -from`` and cut their hold, so this is reported by the
  read-back and not judged.
- Not read back: the GDS against the design rules and the netlist (sign-off
  ran both on the same layouts), the antenna values of the LEF pins, the
  Liberty values against flat timing, and power.

4. Views of R28
===============

The clean build of R28 wrote both sets again from the routed levels of commit
0ca8417 (lane ``pwu_lane.v`` 9d3a680569e6, top ``pwu_top.v`` a42e4321ace8),
with a SPEF of its own for each corner (three SHA-256 per level in the
manifests). ``make views-check`` read them back in fresh sessions, and each
of its 17 items passed, the GDS of both levels as well.

.. table:: View sets of R28 (bytes)

   ===============  =====================  ===========  ===========
   View             File                   Lane         Top
   ===============  =====================  ===========  ===========
   layout           ``LEVEL.gds``          41,835,696   66,876,452
   abstract         ``LEVEL.lef``          186,941      171,438
   timing, slow     ``LEVEL_slow.lib``     1,458,089    1,230,955
   timing, typical  ``LEVEL_typ.lib``      1,455,723    1,263,907
   timing, fast     ``LEVEL_fast.lib``     1,453,601    1,272,192
   netlist          ``LEVEL.v``            4,359,409    2,081,619
   parasitics       ``LEVEL_slow.spef``    55,332,519   37,557,649
   constraints      ``LEVEL.func.sdc``     196,180      164,710
   constraints      ``LEVEL.shift.sdc``    196,231      164,711
   ===============  =====================  ===========  ===========

5. Views of R32
===============

The release run R32 wrote both sets again from the routed levels of commit
cc600e2 (lane ``pwu_lane.v`` c0f1bab0bffa, top ``pwu_top.v``
4c1d7966ae39), the 64% layout with the coefficient beats. ``make
views-check`` read them back in fresh sessions, and each of its 17 items
passed, the GDS of both levels as well. The sizes below are from the
manifests.

.. table:: View sets of R32 (bytes)

   ===============  =====================  ===========  ===========
   View             File                   Lane         Top
   ===============  =====================  ===========  ===========
   layout           ``LEVEL.gds``          41,417,414   60,956,262
   abstract         ``LEVEL.lef``          94,731       172,684
   timing, slow     ``LEVEL_slow.lib``     753,668      1,207,758
   timing, typical  ``LEVEL_typ.lib``      753,400      1,238,521
   timing, fast     ``LEVEL_fast.lib``     753,647      1,262,146
   netlist          ``LEVEL.v``            4,300,469    1,958,894
   parasitics       ``LEVEL_slow.spef``    55,390,281   28,186,219
   constraints      ``LEVEL.func.sdc``     101,180      164,128
   constraints      ``LEVEL.shift.sdc``    101,231      164,129
   ===============  =====================  ===========  ===========

The read-back gave the figures below where they differ from section 2.

.. table:: Read-back of R32

   =============  ==================================================================
   View           Result
   =============  ==================================================================
   top LEF        3,296.16 x 1,777.44 um, 380 signal pins (181 in, 199 out) on
                  Metal2 80, Metal3 92, Metal4 51 and Metal5 157, Metal1 to
                  TopMetal2 closed
   top Liberty    380 pins at every corner. ``clk``: 128 setup, 127 hold, 328
                  clock-to-output arcs. ``pclk``: 49, 48 and 70
   lane LEF and   16,079 instances of 54 masters all linked. 864 connected lane pin
   Liberty        bits (216 a lane), Metal3 108 and Metal5 108, 2,833.92 x
                  419.58 um, Metal1 to TopMetal1 closed. ``clk``: 171 setup, 171
                  hold, 86 clock-to-output arcs
   GDS            lane: 243 cells below the top. Top: 358 cells. Each with its
                  known empty SRAM cells (4 and 8)
   SDC, 4 files   read with no warning. The top's ``check_setup`` lists ``rst_n``
                  and ``presetn`` without an input delay, as before
   SPEF, 6 files  top: every driver annotated. Lane: 128 drivers without parasitics
                  at each corner, all on nets with no load
   =============  ==================================================================

The broken copies of section 2 (``make views-check-broken``) are not part of
``make signoff`` and were not run on these views.
