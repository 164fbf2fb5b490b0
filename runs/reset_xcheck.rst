.. ----------------------------------------------------------------------------
.. reset_xcheck.rst    four-state check of the outputs after reset
.. ----------------------------------------------------------------------------

=========================================
Four-state reset check of both levels
=========================================

1. Run
======

The check runs each level in four states from an unknown start. Every input
is held at a known value (valid inputs 0, ``stripN_tready`` 1, scan off),
both clocks run (``clk`` at 6.45 ns, ``pclk`` at 20 ns), and the resets are
asserted for 20 ``clk`` cycles, released, and followed by 400 cycles. At the
top, two APB reads follow the release, one of ``ID`` (APB side) and one of
``STATUS`` (core side). Outputs are sampled on every falling edge of their
clock from the fourth edge in reset to the end.

The outputs fall into two groups. A control or handshake output must be 0 or
1 in every sample. A data output may be unknown only while its qualifier
says that it carries nothing.

.. table:: Outputs and the rule applied

   =====  ======================================================  ======================================
   Level  Output                                                  Rule
   =====  ======================================================  ======================================
   top    ``src_tready``, ``pose_ready``, ``stripN_tvalid``,      known in every sample
          ``stripN_tlast``, ``stripN_tuser``, ``apb_pready``,
          ``apb_pslverr``
   top    ``stripN_tdata``                                        known while ``stripN_tvalid`` is not 0
   top    ``apb_prdata``                                          known while ``apb_pready`` is not 0
   top    ``scan_out``                                            free in mode ``func``
   lane   ``coef_ready``, ``row_ret_count``, ``row_ret_parity``,  known in every sample
          ``run_valid``, ``run_first``, ``stat_clamp_count``
   lane   ``run_data``                                            known while ``run_valid`` is not 0
   lane   ``scan_out``                                            free in mode ``func``
   =====  ======================================================  ======================================

The interface description defines ``apb_prdata`` only with ``apb_pready``,
a strip word only while it is offered, and a run only with ``run_valid``.
``scan_out`` is defined in mode ``shift`` alone.

The targets are ``make xcheck`` (synthesized netlists and RTL of both
levels) and ``make xcheck-broken`` (section 3).

2. Results
==========

Every run passed. Unknown values were seen only where the rule leaves them
free. The synthesized netlists were 1f37bda03897 (lane) and 2e64f038e797
(top), and the routed ones e3e6db9707dd and be421774eb21, named by the
first 12 digits of their SHA-256.

.. table:: Results

   =====  ==============================  =======  ============================================
   Level  Design                          Outputs  Unknown where free
   =====  ==============================  =======  ============================================
   lane   synthesized netlist             8 pass   ``run_data`` in 399 of 416 samples
   lane   RTL                             8 pass   ``run_data`` in 399 of 416 samples
   top    synthesized netlist, lanes too  22 pass  none
   top    RTL                             22 pass  none
   lane   routed ``final.v``              8 pass   ``run_data`` in 399, ``scan_out`` in all 416
   top    routed ``final.v``, lanes too   22 pass  ``scan_out`` in all 476 samples
   =====  ==============================  =======  ============================================

The routed netlists were checked as well, with the same bench. Their
``scan_out`` is unknown because the last flop of each chain holds no reset,
which mode ``func`` allows. Both APB reads completed with ``apb_pslverr``
at 0, ``ID`` reading ``50570108`` and ``STATUS`` reading ``00000008``
(staging loaded).

3. Seeded faults
================

Netlist copies with the reset of one register tied inactive were made by
the script, and each was rejected.

.. table:: Seeded faults

   =====  =============================================  ===============================================
   Level  Register whose ``RESET_B`` was tied to 1       Report
   =====  =============================================  ===============================================
   lane   ``u_ctrl.coef_ready``, the register behind     ``coef_ready`` unknown from 25.8 ns, in all
          ``coef_ready``                                 416 samples
   top    ``u_src_intake.mode[0]``, a bit of the source  ``src_tready`` unknown from 154.8 ns, after the
          intake's state                                 release, and bit 2 of ``STATUS`` unknown
   =====  =============================================  ===============================================

::

   XCHECK 154.80 ns: src_tready is unknown
   XCHECK 547.01 ns: apb_prdata is unknown (...1x00)
   XCHECK FAIL 2 outputs

The first choices at the top, the registers that drive ``apb_pready``,
``src_tready`` and ``pose_ready`` directly, did not fail: their next state
is a known function of reset state, so they became known within the four
edges before sampling starts. That is correct behaviour, and a fault in a
register that holds its own state was taken instead.

The same fault in the RTL (the reset of ``mode`` removed in a scratch copy
of the source intake) showed ``STATUS`` bit 2 unknown but kept
``src_tready`` known, because the RTL's case statement takes its default
branch on an unknown state. The netlists are therefore the stricter test.

3.1 Routed netlists
-------------------

``make xcheck-final`` runs the same bench on the routed netlists of both
levels, with scan held off. On the build of R28 both passed::

   reset X-check of build/lane/final.v
   OUTPUT scan_out: 416 samples, 0 unknown where required, 416 unknown where free
   XCHECK PASS 8 outputs
   reset X-check of build/top/final.v with lanes from build/lane/final.v
   XCHECK PASS 22 outputs

The routed netlists were not given a seeded fault of their own. The bench is
the one that rejected the synthesized netlists' faults above.

4. Not checked
==============

* Only one reset sequence, from time zero, with both resets together. A
  reset of one domain alone in mid-traffic is the testbench's.
* Outputs are judged for 400 cycles after the release, with no traffic but
  two APB reads. An unknown that appears only once traffic starts is not
  covered.
* The SRAM models start unknown, and no read is made, so their outputs
  reach no port here.

5. Release run R32
==================

The release run R32 (commit cc600e2) ran ``make xcheck`` on the netlists of
the 64% layout with the coefficient beats: synthesized lane b2c6081e66b2 and
top 0e39efc5841b, routed lane c0f1bab0bffa and top 4c1d7966ae39, and the RTL
of both levels. All six runs passed with the results of section 2.

.. table:: Results of R32

   =====  ==============================  =======  ============================================
   Level  Design                          Outputs  Unknown where free
   =====  ==============================  =======  ============================================
   lane   synthesized netlist             8 pass   ``run_data`` in 399 of 416 samples
   lane   RTL                             8 pass   ``run_data`` in 399 of 416 samples
   top    synthesized netlist, lanes too  22 pass  none
   top    RTL                             22 pass  none
   lane   routed ``final.v``              8 pass   ``run_data`` in 399, ``scan_out`` in all 416
   top    routed ``final.v``, lanes too   22 pass  ``scan_out`` in all 476 samples
   =====  ==============================  =======  ============================================

At the top both APB reads completed with ``apb_pslverr`` at 0, ``ID``
reading ``50570108`` after 1 cycle and ``STATUS`` reading ``00000008``
after 5. The seeded faults of section 3 (``make xcheck-broken``) are not
part of ``make signoff`` and were not run on these netlists.
