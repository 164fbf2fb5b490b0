.. ----------------------------------------------------------------------------
.. r23_top_signoff.rst    whole sign-off of the top and the IR split
.. ----------------------------------------------------------------------------

====================================
R23 Top sign-off and the IR split
====================================

1. First whole run
==================

The routed top of R22 (with the lane of R14) was given a whole sign-off run.
It passed 28 checks and failed two:

::

   FAIL  structure    drivers: 1 nets with drivers that can fight ...: scan_out[20]
   FAIL  crossings    other/rst_n: u_apb_regs.cfg_data, u_apb_regs.read_select,
                      u_apb_regs.read_hold: matches no crossing that an earlier
                      entry has not taken

The net ``scan_out[20]`` was the RTL's tie of the top's first chain output.
Scan stitching connected the chain's last flop to the port, but the tie net
kept the port's name, so the written netlist drove the port twice. The lane
had met the same fault and renames such nets in its tree stage. The top's
tree stage now does the same. The shift-mode crossing entry named held data
that does not cross in shift mode, where both clocks are timed together. It
now names the handshakes and resets only.

2. Second whole run
===================

After the top was rebuilt from its tree stage (the same slack to the
picosecond), the whole run ended ``SIGNOFF PASS pwu_top: 30 passed``, with
frozen, rebuilt, faults and record not applicable. The lane's own run had
ended ``SIGNOFF PASS pwu_lane: 29 passed`` on the same lane GDS and RTL,
which the top's levels check confirmed.

.. table:: Sign-off figures of both levels

   ==========================  ==============  ==============
   Figure                      pwu_lane        pwu_top
   ==========================  ==============  ==============
   setup slack, slow (ns)      +0.164          +0.228
   hold slack, fast (ns)       +0.084          +0.089
   die (um2)                   1,211,814       6,322,309
   cells, synthesized          35,909          9,785
   power on the workload (mW)  50.9            227.8
   static IR drop              0.167%          0.171%
   ==========================  ==============  ==============

3. IR split
===========

The levels' drops add, so ``scripts/check_ir_split.py`` holds each level to
its share (2.0% in a lane, 1.0% at the top) and their sum to 3%. It passed
with a sum of 0.338%, and it fails when it is not given one report of each
level. The drop is measured by sign-off with ideal supplies on the top's
TopMetal2 pins, so it leaves out the package and the pads.
