=====================================================
r02: Placement with NUM_REGS = 16 and the new paths
=====================================================

1. Setup
========

RTL of commit a9fe6dc (NUM_REGS = 16, registered ALU controls, prefix
adders, circular DMA queue, carry-save multiplier and SAD) and the flow of
commit 05c1e25 (ABC speed script, placement without setup repair), run with
``make place THREADS=4``.

2. Result
=========

Synthesis gave 85,976 cells, 44,672 of them buffers, so 41,304 cells without
buffers (4,419 flip-flops, 58 clock gates). The floorplan step removes the
synthesis buffers and counts 41,252 cells (620,447 um2). The placement report
read as follows.

::

   cells        55232
   cell area    807263 um2
   utilization  44.0 %
   slow         setup -1.198 ns, hold 0.032 ns, setup tns -224.39 ns
   fast         setup 2.576 ns, hold -0.019 ns, setup tns 0.00 ns

The same RTL at NUM_REGS = 24 had given 44,425 cells without synthesis
buffers and -1.793 ns after placement. All 475 failing endpoints at 16 entries
are operand registers, at the end of the forwarding loop.

::

   u_core.u_operand.g_register[1].u_register.q[48]/Q   0.43
   _084764_/Y (sg13g2_xnor2_1)                         0.98
   ... prefix adder, lane status, result select
   _103762_/Y (sg13g2_nand4_1)                         6.21
   place21916/X, place21914/X (buffers)                6.96
   u_core.u_operand.g_register[1].u_register.q[13]/D   7.74
   slack                                              -1.20

3. Diagnosis
============

The ALU part of the loop takes about 5.8 ns after placement against a budget
of 3.3 ns. The flow ran no setup repair before the clock tree, so the placed
figure is that of the unsized netlist.
