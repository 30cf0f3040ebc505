============================================
r22: Timing ECO in the routing session
============================================

1. Setup
========

r21's flow with a timing ECO at the end of the routing stage
(``flow/route_eco.tcl``, sourced by ``flow/detail_route.tcl``): extraction,
sizing and pin swapping on failing setup paths, a delay cell before each
``clk`` hold endpoint under 0.03 ns, legalization of the new and resized
cells only, and routing of the changed nets in the same detailed routing
session, where the antenna rounds already reroute without the DRT-1010 stop
that a new session met (``runs/eco_trials.rst``). Stages up to global route
were r21's, copied with their stamps; the routing stage ran again in a clean
clone at 8 threads.

2. Two stops before the run
===========================

The first attempt (1b445bf) stopped at the end of incremental global
routing after the ECO::

   [ERROR GRT-0116] Global routing finished with congestion.

The routes of the unchanged nets are restored there from guides that
detailed routing has changed; global routing had ended with no overflow.
``global_route -end_incremental`` now runs with ``-allow_congestion`` and
detailed routing judges the result.

The same attempt timed the block on one unscaled SPEF for both corners and
read -0.649 ns of setup on r21's routing, where sign-off read -0.988 ns.
Sign-off extracts once and scales the capacitance of the slow SPEF by 1.12
and of the fast SPEF by 0.88 through its ``*C_UNIT`` line. The ECO and the
views now scale the same way (2575eae), and the ECO then read -0.988 ns on
the same routing.

3. ECO figures
==============

From ``build/flow/reports/eco.txt`` of the run at 2575eae (slow setup with
the scaled SPEF; the fast hold figure of this session is a control-clock
endpoint that both corners loaded together misjudge, see ``setup.tcl``)::

   before  slow setup -0.988 ns, tns -76.57 ns, fast hold -0.1785 ns
   after   slow setup -0.502 ns, tns -44.86 ns, fast hold -0.2482 ns
   cells new or resized: 290
   nets changed: 997
   hold endpoints given a delay cell: 15

The resizer sized up 326 cells and swapped pins on 210. Its own estimate
after repair was -0.824 ns, since it times the changed nets on global-route
parasitics. The routing of the changed nets started at 4,426 violations and
ended at 0. The routing stage took 31 minutes to the database before the
ECO and 14 minutes for the ECO.

4. Sign-off
===========

``signoff run signoff/vdp.toml`` on the final GDS, with r21's pending list::

   FAIL  slack     setup/func/slow_1p08V_125C: -0.50192 ns,
                   u_core.u_operand.g_unit_register[3].u_register.q[0]$_DFF_PN0_/Q to
                   u_scratchpad.read_issued[5]$_DFF_PN0_/D; 286 of 9886 endpoints miss,
                   by 44.85 ns in all
                   pending/hold/*: nothing fails under the pending row vdp:slack:hold/*
   FAIL  routing   rules/Min_Area/Metal2: 15714, Metal3: 2809, Metal4: 1009;
                   Metal_Spacing/Metal2: 9
   FAIL  drc       rule/M2.b: 4
   SIGNOFF FAIL vdp (not signed off): 25 passed; failed: routing, drc, slack, record

Hold passes at every corner (fast +0.030 ns). Electrical, clocks, antennas,
LVS, IR drop, the 24 gate-level runs, equivalence and mutants pass. The
record check failed on r21's recorded figures.

The failing setup endpoints by start and end, from the final database with
sign-off's slow SPEF (286 endpoints; r21 had 372):

=====  ========  ====================================================================
Ends   Worst     Start -> end
=====  ========  ====================================================================
1      -0.502    operand register copy (unit) -> scratchpad ``read_issued``
256    -0.481    operand registers -> operand registers (the forwarding loop)
1      -0.464    shifter slot E1 register -> SRAM write enable
22     -0.421    bundle registers (``u_core.g_in``) -> operand registers
1      -0.303    E3 bank select -> operand register
5      -0.272    smaller classes (shifter slot to SRAM read enable and operands)
=====  ========  ====================================================================

The E3 aligner selects, r21's worst class at -0.988 ns, no longer miss. On
r21's worst path the ECO sized the two buf_1 fanout cells behind
``e3_sram5[0]`` up to buf_8 and buf_16; the bundle register paths had
buf_1 cells on 90 to 104 fF nets, two of which became buf_2.

5. Diagnosis of the routing failure
===================================

``extract_parasitics`` rewrites the routed wires of the database it works
on. On r21's final database it dropped every patch rectangle (116,451 of
them, minimum-area patches of the router) and re-encoded the wires, for
example net ``_001442_`` from 24 wire operations to 11. The ECO extracted in
the routing session and saved the database after its last extraction, so
the minimum-area patches of every net were gone; the kit's main decks read
four Metal2 spacing markers (M2.b). The same rewrite is the likely cause of
the DRT-1010 stops of the r13 trials, whose new sessions also extracted
before routing.

The ECO now extracts the saved stage in a session of its own
(``flow/extract.tcl``, 039bded) and saves the routing session's database
before the last extraction. r24 runs that flow.
