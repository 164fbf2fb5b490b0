.. ----------------------------------------------------------------------------
.. r14_lane_signoff.rst    sign-off runs of the routed lane
.. ----------------------------------------------------------------------------

============================
R14 Lane sign-off
============================

1. Runs
=======

The routed lane (``build/lane/final.def`` and ``final.gds`` from
``make layout-lane``) was signed off twice in full with
``signoff/pwu_lane.toml``, and its timing alone
(``--only slack,electrical,clocks``) before each full run.

2. First layout
===============

The first routed lane passed slack, electrical and clocks with a setup slack
of +0.020 ns on the SRAM read path (R13). The full run failed structure,
equiv and rtl on one net::

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail registers: 13 of 2477 registers' next states differ from the synthesised netlist: u_hom_eval.u_recip.stage_remainder[1][22], u_run_expand.exp_col_offset[1], ...

Synthesis had shared the tie cell of ``scan_out[0]`` with 13 constant inputs
of ``u_run_expand`` and ``u_hom_eval``. Scan stitching moved the port to the
last flop of chain 0, but the tie net kept the name ``scan_out[0]``, so a
netlist written from the layout joined the tie and the chain on the port.
The 13 registers that differed are exactly the fan-out of that tie net. The
clock tree stage now renames a net that carries a port's name without being
on that port (here ``scan_out_0_inner``). The layout itself was connected
correctly, so lvs passed.

3. Second layout
================

The second layout has the renamed net and the late read register of R11.

.. table:: Sign-off of the routed lane

   ==============================  ===================  ===================
   Item                            First layout         Second layout
   ==============================  ===================  ===================
   setup slack                     +0.020 ns            +0.164 ns
   hold slack                      +0.090 ns            +0.084 ns
   clock latency, slow             1.424 ns             1.433 ns
   clock skew                      0.070 ns             0.201 ns
   port skew                       0.036 ns             0.050 ns
   clock slew, typical             63 ps                61 ps
   standard cells                  40,823               40,591
   cell area                       515,914 um2          517,920 um2
   utilization (sign-off's)        75.8%                75.9%
   wire                            1,688,818 um         1,700,118 um
   vias                            275,856              281,276
   router and drc markers          0 and 0              0 and 0
   power                           50.88 mW             50.95 mW
   static IR drop                  0.19%                0.17%
   verdict                         FAIL (5 checks)      FAIL (2 checks)
   ==============================  ===================  ===================

The clock skew rises because the 128 read registers are clocked 0.14 ns
after the rest of the tree on purpose. The port registers stay within
0.05 ns.

4. Open items
=============

The second run passed 28 checks and failed two.

- ``gatesim`` fails 14 of 44 runs, with the same messages on the
  synthesized netlist as on the routed one. Every run from the all-ones
  start state ends on the assertion at ``pwu_strip_buf.sv:283`` ("run
  arrived with no free strip space"), and the registers test reads CTRL
  and SCRATCH as non-zero after reset in all three seeds. The layout does
  not cause either, and neither was looked into here.
- ``record`` finds no row for pwu_lane in ``runs/signoff.csv``. That needs a
  run with ``--record`` and a commit.
