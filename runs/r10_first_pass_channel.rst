=====================================================
r10: First pass to global route, memory channel
=====================================================

1. Setup
========

The netlist of r08 (commit c639180) on the interim outline of 2,032 um by
1,270 um, with the upper-row gaps made equal (190.4 um each) and the clock
tree's trunk buffers 200 um apart (r09). 8 threads. Placement, tree, hold
repair and global routing with the flow scripts of that state.

2. Results and causes
=====================

Placement read -0.081 ns (TNS -0.97 ns) at the slow corner and the tree and
setup repair -0.166 ns. Hold repair at the fast corner alone then inserted
276 buffers and left the slow corner at -0.815 ns. One of them sat on the
output of an operand register that also starts the shifter paths.

::

   u_core.u_operand.g_register[2].u_register.q[32]/Q   2.51
   hold34499/X (sg13g2_dlygate4sd3_1)                  3.32
   ...
   u_core.g_shift[2].u_shifter.e2_result[30]/D         9.26   slack -0.82

The repair session had the fast corner alone, so it could not see the slow
setup slack it spent. Repaired with both corners loaded, the same database
took 5 buffers and read -0.205 ns slow. The fast-corner hold that remained
(-0.050 ns) lies on control clock paths, whose fast latency takes the slow
corner's figure up to the clock gate in a two-corner session. Read with the
fast corner alone, every endpoint held by at least 0.006 ns.

Global routing with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5 stopped after 50 extra iterations.

::

   Metal3          354392        200298   56.52%    3 / 0 / 37
   Metal5          593878        158742   26.73%    3 / 0 / 39
   Total          1584691        587489   37.07%    7 / 2 / 84
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put every overflow in the memory channel between x =
700 um and 1,300 um, all of it horizontal, one or two tracks over a capacity
of about 20 per gcell. The nets named there are read data and capture words
of SRAMs 2 to 5 running sideways to the gaps.

3. Fix
======

Trials of five extra iterations on the repaired database:

=================================  ========
Metal3 / Metal5 adjustment          Overflow
=================================  ========
0.50 / 0.15                         151
0.40 / 0.15                         32
0.35 / 0.10                         5
=================================  ========

flow/global_route.tcl now uses 0.35 on Metal3 and 0.10 on Metal5, and
flow/hold.tcl repairs hold once with both corners loaded. A region
adjustment over the channel alone was also tried and made the router count
23 million Metal3 resources, so it was dropped. With the new adjustments
and the SRAM antenna diodes the full stage reached zero overflow.

At global route the slow corner read -0.753 ns. The worst paths run from the
slot 2 operand registers to the data inputs of SRAMs 4 and 5 through one
a21oi_2 driving 0.19 pF (1.27 ns slew). The placement estimate had missed the
detour of those nets around the macros. Setup repair with the routed
parasitics was added to the global route stage.

4. Outline
==========

The area after tree and hold repair, 897,566 um2 of cells, sets the outline
at RTL freeze (specification, section 10.1).
