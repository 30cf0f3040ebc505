=====================================================
r08: Buffering repair with rebuffer chains removed
=====================================================

1. Setup
========

The netlist of r07 (commit ec35423), placed with flow/place.tcl of commit
c639180, 8 threads. The RTL and every other input equal those of c639180. Setup repair now allows the
buffering move with at most 2% more buffers, then removes every link of a
chain of single-fanout ``rebuffer*`` buf_1 cells and repairs again by sizing
alone.

2. Cause
========

r06 and r07 showed that without buffering the repair cannot shorten a long
wire from the operand mux to its register. A trial with buffering allowed
(capped at 2%) reached -0.473 ns, but its worst path again carried a chain of
21 ``sg13g2_buf_1`` cells on a side input of the loop, 2.3 ns in all.

::

   u_core.u_operand.g_register[0].u_register.q[40]/Q   0.47
   _..._/Y (sg13g2_o21ai_1)                            1.56
   21 x sg13g2_buf_1 (rebuffer*)                       4.03
   ... ALU and forwarding mux
   u_core.u_operand.g_register[0].u_register.q[44]/D   7.02
   slack                                              -0.473

3. Result
=========

The script removed 84 chain links. The repair log and the placed report read
as follows.

::

   final |  17 | 365 | 300 | 0 | 193 | +0.4% | -0.190 | -29.2 | -1.9 | 23
   rebuffer chain links removed: 84
   final |   4 |  13 | 300 | 0 |  44 | -0.0% | -0.131 | -27.2 | -0.6 | 14

   cells        57647
   cell area    833263 um2
   utilization  45.0 %
   slow         setup -0.198 ns, hold 0.030 ns, setup tns -2.90 ns
   fast         setup 2.687 ns, hold -0.019 ns, setup tns 0.00 ns

The floorplan check passed, and the scan shift simulation passed on all eight
chains of this database. The worst path is still the slot 3 forwarding loop
from the operand B bit that also feeds the shift amount.

4. Before and after
===================

The table compares the three placements of the r07 netlist at 8 threads.

========================  ===========  ==============  ===========
Figure                    r07          buffering only  r08
========================  ===========  ==============  ===========
WNS, slow (ns)            -0.651       -0.473          -0.198
TNS, slow (ns)            -13.8        -13.9           -2.9
Cells                     57,427       57,735          57,647
Cell area (um2)           831,837      833,913         833,263
========================  ===========  ==============  ===========

5. Open
=======

-0.198 ns is within the target of about 5% of the period (-0.36 ns) at
placement. The clock tree, hold and routing of this netlist have not been
run.
