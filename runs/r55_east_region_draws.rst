.. ----------------------------------------------------------------------------
.. r55_east_region_draws.rst    placement draws of the top after the east trees
.. ----------------------------------------------------------------------------

=====================================================
R55 Placement draws of the top after the east trees
=====================================================

1. Start
========

The base top holds 69.7% of its east region after the placement repairs,
with the east reset and scan-enable trees built of inverter pairs and tie
groups spread over 200 um (R44). Its margin of 0.3 point to the 70% ceiling
was taken from placement draws measured before those trees (specification,
section 8.2), four of twelve of which stopped at the broadcast check. R55
draws the base top again with the east trees in. No layout of the base
changes.

2. Seed and draws
=================

Global placement takes the seed of a draw from ``FLOW_PLACE_SEED`` (commits
406fbdd and bf523cc), and runs as before when it is unset. To show this, the
base top's stages 4 to 6 were rebuilt at 4 threads without it. The three
placed DEFs are byte for byte those of the base build, which was built at 8
threads (``6_detail_place.def``, sha256 d59acab1...). The lane, rebuilt from
its floorplan to its views with the same scripts, gave the same DEFs,
netlist, LEF and Liberty views, and its final DEF matches release 1.5's sum.
A draw with seed 1 also gave the base top's three placed DEFs, so the base
is draw 1 below.

``make placement-draws`` (commit c9da3a6) copies the base top's power grid
database into ``build/draws/seed_N``, runs global placement with seed N, the
scan stitch and the placement repairs, and measures the draw with the
repair count of ``make repairs-top``, as section 8.2 does. Seeds 2 to 9 ran
one at a time at 4 threads, in 2 min 30 s together (6 to 9 s of stages
and about 11 s of counting each). A second run gave the same DEFs.

The table below gives the rows used after the placement repairs. The
channel cells count against the own rows, as in section 8.2.

.. table:: Top after the placement repairs, R55 (base: seed 1)

   ======  ========  ======  ======  =============  ===========  ==========
   Seed    Own rows  West    East    Channels um2   East spares  Draw
   ======  ========  ======  ======  =============  ===========  ==========
   1       69.71%    68.53%  69.65%  2,527          9 groups     base
   2       69.60%    69.02%  69.61%  1,185          9 groups     complete
   3       69.62%    68.86%  69.57%  1,640          9 groups     complete
   4       69.61%    69.06%  69.61%  1,130          9 groups     complete
   5       69.80%    68.33%  69.82%  2,996          10 groups    complete
   6       69.63%    69.16%  69.61%  1,009          9 groups     complete
   7       69.64%    68.99%  69.64%  1,335          9 groups     complete
   8       69.70%    68.65%  69.66%  2,208          9 groups     complete
   9       69.60%    68.96%  69.54%  1,404          9 groups     complete
   spread  0.20      0.83    0.28
   ======  ========  ======  ======  =============  ===========  ==========

No draw stopped. Each one passed the broadcast check with its 158 broadcast
nets, where a third of the earlier draws had stopped. The base lies inside
the range of every region, so the spreads with it are the same.

3. Spread
=========

The west region's spread comes from cells that the draws place in the
channels. The west region and the channels together vary by 376 um2 (0.18%
of the west rows), and the own rows, which count the channel cells, by 0.20
point.

The fullest east draw is seed 5 (103,076 um2 of 147,630 um2), 250 um2 above
the base. Of these, 242 um2 are a tenth spare group, because the sweep of
spare sites needed 10 groups for the 1,028 east registers of that draw
against 9 in every other draw and the base. Without that group the draw would read 69.66%.
Its report ends::

   rows          cells um2   rows um2  used %
   own              247138     354091    69.8
   west             141066     206461    68.3
   channels           2996      62662     4.8
   east             103076     147630    69.8

4. Margin
=========

The margin is the larger of the spreads seen, which on these draws is 0.83
point (west region) and not 0.3 point. The 0.3-point margin is therefore not
restated. Held to 0.83 point, each region may use 69.17% at most, and the
base misses that in the own rows and in the east region, as the table below
gives.

.. table:: Base against the margin of R55's draws

   ========  ======  ============  ======  ===========  =======================
   Rows      Base    Fullest draw  Spread  Base to 70%  Short of 69.17%
   ========  ======  ============  ======  ===========  =======================
   own rows  69.71%  69.80% (5)    0.20    0.29         0.54 point (1,913 um2)
   west      68.53%  69.16% (6)    0.83    1.47         none (0.64 point spare)
   east      69.65%  69.82% (5)    0.28    0.35         0.48 point (710 um2)
   ========  ======  ============  ======  ===========  =======================

Every draw holds every region under the 70% ceiling. With the 0.3-point
margin, however, the fullest east draw (69.82%) is 0.12 point (178 um2)
over 69.7%, and the fullest own rows (69.80%) are 0.10 point (337 um2)
over. The base's own rows at 69.71% are themselves 37 um2 over 69.7%, which
the figure rounded to 69.7% hides. Taken region by region, the room to 70%
at the base is larger than that region's own spread (0.29 against 0.20
point in the own rows, 0.35 against 0.28 point in the east).

5. Check of the table
=====================

A draw that stops is listed with the stage and the error it gave, and a
draw with neither figures nor a stated stop fails the table. ``make
placement-draws-broken`` cuts the first draw's placed DEF in half and must
see the table fail::

   2             -       -       -  NO FIGURES: placed DEF not whole
   placement draws: 1 draw(s) with no figures and no stated stop
   PASS placement-draws-broken: the table failed on a cut DEF

The first version of the table took that DEF and gave the draw's figures
unchanged, because the cut fell in the nets and the repair count reads only
the rows and the cells. The table now asks that the DEF end and hold every
component that it declares. A copy with 101 component lines removed and
one with an unknown cell were rejected too, and a draw given a seed that is
not a number was listed as stopped at global placement.

6. Not checked
==============

The draws were not taken past the placement repairs, so neither their
timing nor their routes were seen. The spread of release 1.3's trials (R40)
was not measured again. The top's stages after placement were not rebuilt
with the seed change, because their inputs are the same placed DEF.
