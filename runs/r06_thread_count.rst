=====================================================
r06: Placement at 8 threads and a second repair round
=====================================================

1. Setup
========

The RTL of r04 (commit 07e40ce) and the same placement script, run by
``.ci/run`` in a fresh clone of commit 203ae58 with 8 threads, the count that
CI pins. r04 had used 4 threads.

2. Result
=========

::

   cells        58540
   cell area    840945 um2
   utilization  45.3 %
   slow         setup -0.836 ns, hold 0.030 ns, setup tns -17.64 ns
   fast         setup 2.537 ns, hold -0.019 ns, setup tns 0.00 ns

The forwarding loop, which had +1.51 ns at 4 threads, fails again at 8
threads. The path ends in a weak gate of the operand mux driving a long wire
to the operand register.

::

   u_core.u_operand.g_register[3].u_register.q[8]/Q    0.40
   ... ALU and forwarding mux
   _116208_/Y (sg13g2_nand4_1, 0.05 pF, slew 0.95)      7.02
   place23268/X (sg13g2_buf_4)                          7.40
   u_core.u_operand.g_register[3].u_register.q[48]/D    7.40
   slack                                               -0.836

The repair log ends with "Unable to repair all setup violations" at
-0.759 ns and 78 endpoints: sizing, pin swaps, cloning and load splitting
cannot shorten a long wire once the rebuffering move is left out.

3. Second repair round
======================

A second ``repair_timing`` on the legalized placement (a scratch copy of
flow/place.tcl) moved the slack from -0.836 to -0.839 ns and TNS from -17.6
to -15.1 ns, so it was not kept.

4. Diagnosis
============

The placements at 4 and 8 threads differ by about 0.3 ns on the loop, which
shows how close the loop is to the edge: where the placer puts an operand
register a little away from its mux, no move but a buffer can recover it.
Every figure in the README is therefore taken from the 8-thread CI run.
