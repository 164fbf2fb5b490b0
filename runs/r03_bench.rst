.. ----------------------------------------------------------------------------
.. r03_bench.rst    testbench on the first integrated design
.. ----------------------------------------------------------------------------

==============================================
R03 Testbench on the first integrated design
==============================================

The self-checking testbench was run on the whole design at W = 8 (commit
3f2fcb3) by sign-off's bench check and by the simulator rules of
``tools/sim.mk``. All eleven runs passed at their first integration with the
lane of specification v2, and both locked goals were met.

.. table:: Testbench figures at W = 8

   =========================  ========  ===========================================
   Figure                     Value     Goal
   =========================  ========  ===========================================
   plane_cycles               32,002    plane_cycles x run_width <= 258,560
   run_width                  8         (256,016)
   pose_latency_cycles        31        <= 32
   paced_plane_cycles         32,002    one strip word in two, same as full rate
   =========================  ========  ===========================================

The mutant flow then read the strip writer's variable part-select
(``word_data[slot * RUN_WIDTH +: RUN_WIDTH]``) as writing slot 0 only, so
every run failed with only the low byte of each word right. The write was
rewritten with constant part-selects (commit 02017aa), and the runs passed
again under both readings.

The first mutant draw at the top caught 24 of 30 (80%, 85% needed). Better
tests for two survivors raised it to 26 of 30 (commit bced58a), and the
survivors that no port sequence can show are listed in the testbench's
README. Coverage reached 99.2% of lines and 317 of 319 branches.

The lane's first whole sign-off then failed gate-level simulation from all
ones: a reset synchronizer that powers up low gives its registers no
falling edge, so registers on a stopped gated clock kept their power-up
state. The bench now pulses both resets twice at the start, and the lane's
gate-level check passed 22 of 22 (commit afb7e96 and later).

Not run here: gate-level simulation of the top, which its whole sign-off
run makes.
