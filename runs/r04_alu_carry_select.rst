=====================================================
r04: Carry-select ALU and pre-inverted operand B
=====================================================

1. Setup
========

RTL of commit 07e40ce and the flow of commit 60fbaaf (setup repair at
placement without rebuffering), run with ``make place``.

2. Result
=========

Synthesis gave 90,073 cells, 46,028 of them ``sg13g2_buf_1``. The floorplan
step counts 43,301 cells without synthesis buffers (638,235 um2), about 2,000
more than r02 because every lane status is now built twice.

::

   cells        57981
   cell area    835987 um2
   utilization  45.1 %
   slow         setup -0.565 ns, hold 0.036 ns, setup tns -20.29 ns
   fast         setup 2.706 ns, hold -0.017 ns, setup tns 0.00 ns

The forwarding loop now has +1.51 ns (arrival 5.06 ns, required 6.57 ns).
Before setup repair the loop was still at -1.168 ns, so most of the gain on
the loop comes from the repair acting on a shallower netlist. The worst path
moved to the slot 3 shifter.

::

   u_core.g_e1[3].g_shift_slot.u_register.q[58]/Q      0.46
   _144355_/X (and2), _144392_/X (mux2)                0.98
   _144394_/Y (sg13g2_nand3_1, fanout 6)               1.58
   ... 19 levels of shifter, rounding and saturation
   u_core.g_shift[3].u_shifter.e2_result[7]/D          7.12
   slack                                              -0.565

3. Before and after
===================

The table compares r03 and r04, placed with the same flow.

=====================  ===========  ===========
Figure                 r03          r04
=====================  ===========  ===========
WNS, slow (ns)         -0.932       -0.565
TNS, slow (ns)         -100.3       -20.3
Loop slack (ns)        -0.932       +1.51
Cells                  55,188       57,981
Cell area (um2)        809,498      835,987
=====================  ===========  ===========

4. Next
=======

The shifter decodes its opcode and format in E1 (about 1.1 ns of the path).
That decode moves into RD.
