=====================================================================
r17: The loop region, the second operand register copy and the ECO
=====================================================================

1. Setup
========

RTL fbecce5 (second copy of the operand registers) with the flow of
885232a: the loop placed as one region with both copies, the E3 aligner
selects held out of the repair inside timing-driven placement, register
file clock gate enables buffered, repair on wires 20% heavier with 0.1 ns
of margin, no repair inside incremental global routing, the sizing ECO on
the routed database, and no metal fill. ``make THREADS=8 signoff`` in a
clean clone; the stages up to placement were built at da580ce, whose
placement inputs equal those of 885232a (the stage stamps hold their
hashes), and global routing was started again at 885232a after the
incremental routing of the previous script had run for over 30 minutes.

2. Flow figures
===============

The table gives the slow-corner figures of each stage, with placement
parasitics up to the tree and hold stages, the global route's parasitics at
global route, and the flow's own extraction in the ECO.

================  ========  =========  ===========  =============  =========
Stage             WNS (ns)  TNS (ns)   Cells        Area (um2)     Util.
================  ========  =========  ===========  =============  =========
Placement         -0.560    -56.93     65,255       956,867        48.4%
Tree              -0.829    -97.09     66,911       1,034,934      51.5%
Hold              -1.324    -144.02    67,571       1,045,711      51.9%
Global route      -2.068    -613.41    68,392       1,050,235      52.1%
Routed, extracted -2.038    -678.96    68,416       1,050,365      52.1%
================  ========  =========  ===========  =============  =========

The flow's figures after the tree include the paths from ``scan_en`` to the
clock gates' test enables, which the flow leaves free and sign-off holds at
0; they were the worst after hold repair (-1.324 ns). At placement the loop
read -0.405 ns (``scripts/loop_report.tcl``, against -0.692 ns on r13), and
the worst path moved to the multiply-accumulate units (-0.560 ns, from
``u_acc0.value`` to ``e3_result``). The routed block's worst path ran from
``u_scratchpad.freeze`` to the SRAM enables (-2.038 ns), a long wire that
the dropped repair at global route had buffered on r13.

Hold repair added 566 buffers and the shift-mode step 5. The sizing ECO
resized 719 cells and swapped pins on 642, and the resizer read -0.582 ns
after it, on 257 endpoints in the multiply-accumulate units.

The ECO's reroute of every signal net ended with no violation in 25
minutes, and the antenna check then found 19 nets. The routing after the
antenna round's 25 diodes did not converge: it laid new tracks over the
kept wires and had 72,980 violations after 45 minutes of its first pass.
It was stopped, the antenna round was taken out of ``flow/eco.tcl``
(733a427), and the ECO ran again from the routed database.
