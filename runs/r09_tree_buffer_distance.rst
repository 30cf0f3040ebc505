=====================================================
r09: Clock tree buffer distance
=====================================================

1. Setup
========

The r08 placement (commit c639180, 8 threads) taken through the clock tree
step of flow/cts.tcl alone, without setup repair, in four variants at 3
threads each. Skew and insertion delay were measured over every register
clock pin and the six SRAM clock pins by scripts/clock_tree_report.tcl, one
corner per session, on placement parasitics with the 5% late derate.

2. Cause
========

The tree of r05 had been judged by report_clock_skew, which counts the
clock gates' own clock pins as targets and read 1.42 ns. Over the register
and SRAM pins alone the same database read 0.463 ns of skew and 2.687 ns of
insertion delay at the slow corner, close to the 2.7 ns limit. Its latest
path ran through 16 buf_16 stages of 0.11 to 0.13 ns each, one every 100 um.

::

   0.192  clk (in)
   0.211  delaybuf_66_clk/X (sg13g2_buf_16)
   ...    16 x sg13g2_buf_16
   2.363  clkbuf_leaf_190_clk_regs/X (sg13g2_buf_16)

A 200 um segment of Metal4 adds a few picoseconds to a buf_16 stage, so the
trunk buffers can stand further apart.

3. Result
=========

The table gives the slow-corner figures (fast corner in brackets).

=========================  ===============  ===============  =======
Variant                    Skew (ns)        Insertion (ns)   Limits
=========================  ===============  ===============  =======
100 um (flow as it was)    0.488 (0.349)    2.716 (1.409)    fail
200 um                     0.396 (0.305)    2.217 (1.216)    pass
200 um, -balance_levels    0.396 (0.305)    2.217 (1.216)    pass
300 um                     0.578 (0.510)    2.275 (1.361)    pass
=========================  ===============  ===============  =======

The 100 um tree of the r08 placement misses the insertion limit, which is
also the failing case of the report script. -balance_levels changed nothing
on this netlist. At 300 um the tree builder's balancing buffers raise the
skew again. flow/cts.tcl now places trunk buffers 200 um apart.

4. Not checked
==============

Setup and hold repair after the tree and routed parasitics were not part of
these trials; the tree is measured again on each full run.
