=====================================================
r03: Setup repair at placement
=====================================================

1. Setup
========

The netlist and floorplan of r02, placed again with ``repair_timing -setup``
after ``repair_design`` in flow/place.tcl (8 threads).

2. First attempt: default move sequence
=======================================

The repair reported -0.585 ns internally, but the placed report then read
-1.908 ns on a path that had not failed before: an operand register into the
slot 1 SAD vectors through 45 ``sg13g2_buf_1`` cells named ``rebuffer*``.

::

   u_core.u_operand.g_register[1].u_register.q[40]/Q   0.36
   _084967_/Y (sg13g2_xnor2_1)                         1.05
   rebuffer35426/X ... rebuffer35368/X (45 cells)      6.40
   u_core.g_mac[1].u_mac.e2_sad_sum[8]/D               8.48
   slack                                              -1.91

3. Second attempt: no rebuffering move
======================================

The rebuffering move was taken out of the sequence (``unbuffer, sizeup, swap,
clone, split``) at placement and after the clock tree.

::

   cells        55188
   cell area    809498 um2
   utilization  44.1 %
   slow         setup -0.932 ns, hold 0.032 ns, setup tns -100.28 ns
   fast         setup 2.576 ns, hold -0.019 ns, setup tns 0.00 ns

4. Before and after
===================

The table compares the three placements of the same netlist.

=====================  ===========  ===========  ===========
Figure                 r02          r03 default  r03 final
=====================  ===========  ===========  ===========
WNS, slow (ns)         -1.198       -1.908       -0.932
TNS, slow (ns)         -224.4       -199.5       -100.3
Cells                  55,232       55,707       55,188
Cell area (um2)        807,263      813,287      809,498
=====================  ===========  ===========  ===========

5. Open
=======

The forwarding loop is still 0.93 ns short, against the target of -0.36 ns
at placement. The ALU takes too many levels after ABC's mapping, so the next
step is in the RTL.
