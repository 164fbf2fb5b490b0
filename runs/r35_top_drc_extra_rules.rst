.. ----------------------------------------------------------------------------
.. r35_top_drc_extra_rules.rst    the top's DRC with the kit's extra rules
.. ----------------------------------------------------------------------------

============================================
R35 The top's DRC with the kit's extra rules
============================================

1. Run
======

The top's sign-off configuration leaves out the kit's extra DRC rules, as
sign-off's release bar does for a design of over 10,000 cells, so the GDS of
the 64% top had been checked with the kit's main rules only. This run checks
it once with the extra rules too. ``make signoff-top-drc-extra`` writes a
copy of the top's configuration with ``extra_rules = true`` and
``patience = 4`` into the build folder and runs sign-off's ``drc`` group on
it with its own ``--out`` (commit 7885e1a, 2026-12-23, 04:28 to 06:12 UTC).

The GDS is that of release 1.1: ``build/top/final.gds`` came out of
``make layout`` with the SHA-256 that R33 gave (first 16 digits
``4bba816321bfbfdf``), and the lane's with ``a43f19ebb30a9a4c``.

2. Result
=========

Sign-off's summary lines were these:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6237 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item ran 862 rules and every marker database is empty. The GDS
held every shape and cell of the database. The decks ran side by side, and
their times are given below, from their logs.

.. table:: Decks of R35

   ================================  ==========  =======  ========
   Deck                              Time        Memory   Markers
   ================================  ==========  =======  ========
   extra rules, part 0               6,096 s     10.5 GB  0
   extra rules, part 1               1,736 s     2.5 GB   0
   extra rules, part 2               3,691 s     3.5 GB   0
   extra rules, part 3               3,908 s     4.7 GB   0
   extra rules, part 4               2,682 s     6.7 GB   0
   extra rules, part 5               1,661 s     6.1 GB   0
   main rules, back end              1,615 s     6.1 GB   0
   main rules, front end             1,698 s     7.8 GB   0
   main rules, wells                 234 s       1.5 GB   0
   ================================  ==========  =======  ========

The whole check took 104 minutes. No marker needed a fix. The top's
configuration keeps the extra rules off, because with them the DRC alone
took 104 minutes, where the top's whole sign-off took 7 minutes in R36, and
this run is the record that the release GDS passes them. The lane's
sign-off runs them on the lane's own GDS.
