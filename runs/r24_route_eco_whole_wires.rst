=====================================================
r24: Routed-block ECO with the wires kept whole
=====================================================

1. Setup
========

The flow of 039bded: r22's timing ECO at the end of the routing stage, with
each extraction in a session of its own on the saved stage
(``flow/extract.tcl``), so that the routing session's database is never
saved after an extraction. Stages up to global route were r21's, copied
with their stamps; ``make THREADS=8 signoff`` in a clean clone ran the
routing stage and everything after it. The routing stage took 25 minutes
to the database before the ECO and 8.5 minutes for the ECO; the whole run,
sign-off and the project's scripts included, 61 minutes.

2. ECO
======

From ``build/flow/reports/eco.txt``::

   before  slow setup -0.988 ns, tns -76.57 ns, fast hold -0.1785 ns
   after   slow setup -0.502 ns, tns -44.80 ns, fast hold -0.2490 ns
   cells new or resized: 290
   nets changed: 997
   hold endpoints given a delay cell: 15

The fast hold figure of the ECO session is a control-clock endpoint that
both corners loaded together misjudge (``setup.tcl``); the ECO leaves such
endpoints to sign-off and lists them. The routing of the changed nets
started at 4,529 violations and ended at 0, with no antenna violation. The
saved routed database keeps its 116,227 patch rectangles (r22's had none).

3. Sign-off
===========

``signoff run signoff/vdp.toml`` on the final GDS, with r21's pending list::

   FAIL  slack     setup/func/slow_1p08V_125C: -0.50222 ns,
                   u_core.u_operand.g_unit_register[3].u_register.q[0]$_DFF_PN0_/Q to
                   u_scratchpad.read_issued[5]$_DFF_PN0_/D; 286 of 9886 endpoints miss,
                   by 44.79 ns in all
                   pending/hold/*: nothing fails under the pending row vdp:slack:hold/*
   PASS  routing   6 of 6 items
   PASS  drc       3 of 3 items
   SIGNOFF FAIL vdp (not signed off): 27 passed; failed: slack, record

Hold passes at every corner and in both modes (fast +0.030 ns). Routing,
antennas, electrical, clocks, LVS, the kit's main DRC decks, IR drop
(0.055%), the 24 gate-level runs, equivalence, coverage and mutants pass.
The record check failed on r21's recorded figures only.

==============================  ===========  ===========
Figure                          r21          r24
==============================  ===========  ===========
Setup, slow (ns)                -0.988       -0.502
Failing setup endpoints         372          286
Setup TNS (ns)                  -73.64       -44.79
Hold, fast (ns)                 -0.007       +0.030
Cells, final                    62,323       62,338
Cell area (um2)                 968,686      971,295
Utilization, routed             48.90%       49.00%
Power, workload, typical (mW)   44.47        44.48
==============================  ===========  ===========

The failing setup endpoints by start and end (slow SPEF of sign-off):

=====  ========  ====================================================================
Ends   Worst     Start -> end
=====  ========  ====================================================================
1      -0.502    operand register copy (unit) -> scratchpad ``read_issued``
255    -0.486    operand registers -> operand registers (the forwarding loop)
1      -0.465    shifter slot E1 register -> SRAM write enable
25     -0.419    bundle registers (``u_core.g_in``) -> operand registers
4      -0.303    smaller classes (E3 select, shifter slot)
=====  ========  ====================================================================

4. Project scripts
==================

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.523 ns         0.252 ns
Insertion delay                             2.279 ns         1.000 ns
Register file read, setup                   +1.072 ns        --
Forwarding, setup                           -0.486 ns, fail  +3.970 ns
Hold buffers on read or forwarding paths    --               0 of 567
Utilization, routed (bound 46.5%)           49.00%, fail
Utilization, placed (bound 43.5%)           45.81%, fail
Scan shift, final netlist                   8 of 8 chains
RTL bench from random initial values        24 of 24
==========================================  ===============  ===============

The loop report reads -0.478 ns on the views' slow SPEF, 29.6 cell stages
on the mean of the 50 worst paths, 6.59 ns of cell delay and 0.10 ns of
wire: the loop is bound by its logic depth, not by its wires.

5. Views
========

The views restore the kit's via resistances before extraction since
5c61d3c. Against r21's views the extracted resistance changed by at most
0.554 ohm on 6 of 44,699 compared nets (runs/readback.rst, section 8), so
the earlier note that the views of r21 carried a tenth of the kit's via
resistance does not hold; the extraction takes its via resistance from
elsewhere, which was not traced.

6. Decision
===========

r24 replaces r21 as the best routed run. The hold misses are closed at
their cause, the routed clock and data wires, by the ECO. Setup now misses
on the forwarding loop (-0.486 ns) and on three single paths of about the
same size. A second ECO round on the rerouted block was not tried.
