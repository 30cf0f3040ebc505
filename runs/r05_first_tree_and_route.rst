=====================================================
r05: First clock tree and global route
=====================================================

1. Setup
========

The r03 placement (RTL a9fe6dc, NUM_REGS = 16) taken through flow/cts.tcl,
hold repair at the fast and then the slow corner (flow/hold.tcl) and
flow/global_route.tcl of commit 60fbaaf, 6 threads. The RTL is older than the
current one, so this run judges the flow and the floorplan, not the final
timing.

2. Clock tree
=============

The tree builder put the six SRAMs and the clock gates on a macro tree of 64
sinks and the 1,557 ungated registers on a register tree, with clusters of
eight. After the tree and setup repair the slow corner read -1.132 ns (TNS
-171 ns). Hold repair inserted 316 buffers at the fast corner and ended at
+0.030 ns fast and +0.057 ns slow, with 57,073 cells (882,250 um2, 47.0%).
The skew report shows the gated branches far from the free ones.

::

   Clock clk
      2.41 source latency u_scratchpad.freeze/CLK ^
     -1.20 target latency u_core.g_mac[0].u_mac.u_e2_gate.u_gate/CLK ^
      0.21 clock uncertainty
      1.42 setup skew

The specification allows 0.6 ns of skew and 2.7 ns of insertion delay.

3. Global route
===============

Global routing stopped with congestion after 50 extra iterations.

::

   Layer      Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2       182807   100328      54.88%       1 /  3 /  694
   Metal3       354663   203359      57.34%       5 /  1 /  596
   Metal4       453575   118587      26.14%       1 /  3 /  470
   Metal5       594088   154617      26.03%       5 /  0 /  190
   Total       1585133   576891      36.39%      12 /  7 / 1950
   [ERROR GRT-0116] Global routing finished with congestion.

Average use is low. The 6,088 congestion markers lie almost all over the
middle column of the SRAM band, between x = 800 um and 1,225 um and from the
south edge up to y = 340 um, which is the footprint of SRAMs 2 and 3 and the
channel between them. Metal1 to Metal4 are blocked over the macros, and
Metal5 there shares its tracks with the straps over the SRAM rows.

4. Not checked
==============

Detailed routing, antennas, fill, IR drop and the GDS were not reached. The
diagnosis above is from the marker positions only; the congestion map and the
nets through the middle column have not been read yet, and the fix (wider
middle gaps, fewer Metal5 straps over the rows, or moving channel logic out
of the middle) is still to be chosen.
