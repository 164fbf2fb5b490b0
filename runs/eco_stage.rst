.. ----------------------------------------------------------------------------
.. eco_stage.rst    repairs and incremental reroute after detailed routing
.. ----------------------------------------------------------------------------

============================
ECO stage after routing
============================

1. Stage
========

The stage ``9_eco`` (``flow/common/eco.tcl``) runs at both levels between
detailed routing and the final stage. It opens ``9_detail_route.odb`` with
the corners that the level's routed stages load (slow and fast at the lane,
slow, typical and fast at the top), extracts the routed wires with the
platform's rules and reads them for every corner. It then records the worst
setup slack, setup TNS and worst hold slack of each corner, the slew,
capacitance and fanout misses and the antenna violations.

Each repair runs only when its figure misses. ``repair_design`` runs for
limit misses, setup repair when a corner's setup slack is under
``eco_setup_margin``, and hold repair when a hold slack is under
``eco_hold_margin``. Both are 0.00 ns unless the level's configuration sets
them. Setup repair aims at the level's ``route_setup_margin`` (0.05 ns) and
hold repair at its ``hold_margin`` (0.10 ns), or at the stage's margin where
that is larger. The cells that the repairs left in place are locked during
legalization. Every net whose pins changed, or whose cells changed or moved,
loses its wires, and the global and detailed routes are then redone
incrementally. Fill, the supply connections, the antenna check and the
placement check follow. The stage fails and writes no database when the
router leaves a violation or the antenna count has risen.

With nothing to repair, ``9_detail_route.odb`` and its DEF are copied to
``final.odb`` and ``final.def`` as they are, and nothing is rerouted. Every
run writes ``build/LEVEL/reports/eco.rpt`` with the figures before and
after, the steps taken, the counts of inserted, resized, removed and moved
cells and of rerouted nets, and the lists behind the counts.

2. Current layouts
==================

The synthesized netlists and the routed lane and top of the main build were
copied into a fresh build folder, and ``make layout-lane route-top gds-top``
was run there with ``LAYOUT_THREADS=4``. The copied netlists were held with
``-o``, because their files are older than the checkout's RTL. The detailed
route script no longer writes the final database, so its key changed. Only
the detailed route, the ECO stage and the stages after it ran at each
level, and every key up to global routing equalled the main build's. The
placed picture was drawn again as well, because its rule goes by file
dates. Note that ``make -n`` lists every stage, because each key rule hangs
on ``FORCE`` and counts as remade. The keys were therefore refreshed by
their own targets first and compared with the main build's.

Neither level had a violation, and the stage changed nothing at either. The
figures below are its own, from ``reports/eco.rpt`` of each level:

.. table:: Routed databases of the main build, extracted wires

   ==========================  =========  =========
   Figure                      Lane       Top
   ==========================  =========  =========
   slow setup WNS              +0.156 ns  +0.220 ns
   typical setup WNS           n/a        +1.242 ns
   fast setup WNS              +2.162 ns  +1.769 ns
   setup TNS, every corner     0          0
   slow hold WNS               +0.216 ns  +0.234 ns
   typical hold WNS            n/a        +0.147 ns
   fast hold WNS               +0.089 ns  +0.072 ns
   slew, capacitance, fanout   0, 0, 0    0, 0, 0
   antenna violations          0          0
   ==========================  =========  =========

The lane's report reads::

   result                           no violation, layout unchanged, not rerouted
   run_time_s                       2.5

``final.odb`` and ``final.def`` equal ``9_detail_route.odb`` and its DEF
byte for byte at both levels. The final netlist, the SPEF, the lane's
abstract and its three timing views also equal the main build's, so the
top's stages before routing kept their keys. A second make ran no stage.

3. Forced trial
===============

To see the stage work, it was run by hand on copies of both routed
databases in ``build/trial/LEVEL``, with the environment that make gives
it, four threads and raised margins for this one run:
``FLOW_ECO_SETUP_MARGIN=0.25`` and ``FLOW_ECO_HOLD_MARGIN=0.15``. Setup
then aims at 0.25 ns and hold at 0.15 ns. The final stage was run by hand on
each result, and each routed netlist was proved equal to its synthesized
netlist with the settings of ``make equiv-final`` (exit 0 at both levels).

The changes below are counted in each level's ``eco.rpt``:

.. table:: Changes of the forced trial

   ==================================  ==============  ==============
   Item                                Lane            Top
   ==================================  ==============  ==============
   setup repair                        69 ends, 103    3 ends, no
                                       cells resized   change
   hold repair                         575 ends        460 ends
   cells inserted                      941             628
   of them ``sg13g2_buf_1``            838             563
   of them delay cells                 95              43
   cells resized                       308             331
   cells removed                       0               0
   cells moved by the repairs          12              136
   nets rerouted                       2,356           2,104
   router violations                   0               0
   antenna violations after            0               0
   standard cells (final stage)        40,591 to       17,204 to
                                       41,532          17,832
   cell area (final stage)             517,920 to      284,311 to
                                       527,092 um2     290,429 um2
   wire                                1,700,117 to    1,592,453 to
                                       1,712,611 um    1,622,075 um
   run time of the stage               9.7 s           6.1 s
   ==================================  ==============  ==============

Legalization displaced no cell (0.0 um at both levels), so every move
counted above was made by the repairs themselves, to make room for hold
buffers. Those cells' nets were rerouted with the rest. The router's
violations fell from 346 after its first pass to 0 at the lane, and from
660 to 0 at the top.

The stage's figures after the reroute are those that the final stage then
reported, except the lane's fast setup, which the final stage, with the
typical corner loaded as well, read 6 ps lower (+2.174 ns):

.. table:: Slack before and after the forced trial

   ===================  =========  =========  =========  =========
   Figure               Lane       Lane       Top        Top
                        before     after      before     after
   ===================  =========  =========  =========  =========
   slow setup WNS       +0.156 ns  +0.247 ns  +0.220 ns  +0.214 ns
   typical setup WNS    n/a        n/a        +1.242 ns  +1.181 ns
   fast setup WNS       +2.162 ns  +2.180 ns  +1.769 ns  +1.669 ns
   slow hold WNS        +0.216 ns  +0.464 ns  +0.234 ns  +0.364 ns
   typical hold WNS     n/a        n/a        +0.147 ns  +0.225 ns
   fast hold WNS        +0.089 ns  +0.165 ns  +0.072 ns  +0.152 ns
   ===================  =========  =========  =========  =========

At the top the setup repair found no move for its three ends, and the hold
buffers then took 6 ps of slow-corner setup, so the top ended under the
trial's setup aim. The stage reports this and does not fail on it.

4. Failure check
================

The failure path was seen once on a bad input. Obstructions on Metal2 to
Metal5 were placed over three lane cells that the trial resizes
(``_34171_``, ``_34178_``, ``_34272_``), and the forced trial was run on
that database. The router ended with 7 violations, shorts between four of
those cells' nets and the obstructions, and the antenna count rose from 0
to 1. The stage stopped with an error naming both, left no ``final.odb``
(a stale copy placed there beforehand was removed), and its report reads::

   result                           failed, layout not written
   router_violations                7

5. Run time
===========

The stage's times come from ``run_time_s`` in ``eco.rpt``, over every run
of this record, and from one make call that ran the stage alone:

.. table:: Run time of the stage, four threads

   =================================  ==============  ==============
   Run                                Lane            Top
   =================================  ==============  ==============
   no violation, stage's own clock    2.1 to 2.5 s    1.6 to 2.3 s
   no violation, make of the stage    2.35 s          2.33 s
   forced trial                       8.9 and 9.7 s   7.6 and 6.1 s
   failing trial                      27.0 s          n/a
   =================================  ==============  ==============

The failing trial spent 22.8 s of its 27.0 s in the detailed route, which
kept working at the shorts until it gave up.

6. Not checked
==============

No sign-off run and no DRC deck of the kit were run on the trial layouts.
Their only checks are the router's own, the antenna and placement checks,
the final stage and the netlist proof. The current layouts are byte for byte
the signed-off ones.

During the repairs the changed nets are timed on estimates, with the top's
wire values from ``flow/top/wire_rc.tcl``. Only the figures after the reroute
come from extraction, which holds one nominal model for every corner.

The antenna check compares counts, not nets, so a new violation that
replaced an old one would pass. The stage's margins taken from the
environment are not part of its key, so they must never be set for a make
run. The router report of the stage (``reports/eco_drc.rpt``) is not read by
the routed checks of continuous integration. The stage fails on its own
violations instead.

7. Release run R32
==================

In the release run R32 (commit cc600e2, the 64% layout) the stage ran once
at each level as part of ``make signoff``. The lane had no violation, and
its ``final.def`` equals ``9_detail_route.def`` byte for byte. At the top
the setup repair ran, because the stage times the lane pins against the
layout's bounds of the lane budgets, and it found no move. The figures
below are from ``reports/eco.rpt`` of each level.

.. table:: ECO stage of R32

   ==========================  =============  =====================
   Figure                      Lane           Top, before and after
   ==========================  =============  =====================
   slow setup WNS              +0.013 ns      -0.537 ns
   slow setup TNS              0              -16.377, -16.371 ns
   typical setup WNS           n/a            -0.065 ns
   fast setup WNS              +2.277 ns      +0.207 ns
   slow hold WNS               +0.290 ns      +0.227 ns
   typical hold WNS            n/a            +0.102 ns
   fast hold WNS               +0.078 ns      +0.027 ns
   slew, capacitance, fanout   0, 0, 0        0, 0, 0
   antenna violations          0              0
   cells changed               none           none
   nets rerouted               0              0
   result                      no violation,  repaired, rerouted
                               unchanged
   run time of the stage       1.2 s          3.6 s
   ==========================  =============  =====================

The top's report reads "repaired, rerouted" after one round that inserted,
resized, removed and moved no cell and rerouted no net. Its ``final.def``
is not byte for byte equal to ``9_detail_route.def``, because the detailed
route and the filler placement ran again on the unchanged netlist. The two
files differ in 418 lines, all of them routes of the nets section. The
top's final stage, which times without the layout's bounds, reads +0.097 ns
of slow setup and +0.059 ns of fast hold, and the routed check of ``make
signoff`` passed on those figures.
