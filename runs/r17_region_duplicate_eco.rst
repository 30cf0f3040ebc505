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

3. Sign-off
===========

After the second ECO the flow's extraction read -1.437 ns in the
multiply-accumulate units, and sign-off then ran on the final GDS::

   FAIL  slack   setup/func/slow_1p08V_125C: -1.0781 ns,
                 u_core.g_mac[0].u_mac.e2_shift[0]/Q to u_core.g_mac[0].u_mac.e3_result[2]/D;
                 592 of 9886 endpoints miss
                 hold/func/fast_1p32V_m40C: -0.24724 ns,
                 u_scratchpad.u_dma_queue.entry_wdata[131]/Q to
                 u_core.g_e1[2].g_shift_slot.u_register.q[30]/SCD; 155 of 9883 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 67 pins over; worst
                 u_scratchpad.g_sram[3].u_sram.u_macro/A_BM[23] 0.9544 ns (at most 0.5952)
                 capacitance/func/slow_1p08V_125C: 17 pins over; worst
                 u_core.g_in[1].u_register.q[4]/Q 435.4 fF (at most 300)
   FAIL  routing     rules/Min_Area/Metal2: 15302; Metal3: 2844; Metal4: 1084; Metal_Spacing/Metal3: 1
   FAIL  antenna     18 nets break an antenna rule, ratio up to 223.62 (at most 200)
   SIGNOFF FAIL vdp (not signed off): 21 passed; failed: gatesim, routing, antenna, drc,
   slack, clocks, electrical, record

The gate-level failure is only the forward case's pending row, under which
nothing failed any more: all 24 gate-level runs passed, the forward case
included. Bench, coverage, mutants, equivalence and the RTL comparison
passed with the second operand register copy, and LVS and IR drop passed
on the block without fill (cell area 1,055,366 um2, 48.0 mW on the
workload).

4. Diagnosis
============

- Setup: the loop is no longer the worst path. The multiply-accumulate
  units lie outside the region and read their operands from the unit copy
  inside it, and their E2 to E3 paths became the worst.
- Slew and capacitance: the bundle registers along the north edge drive
  the register indices into the region, and the SRAM byte masks run south
  from it. Without the repair at global route these wires kept their
  placement buffering, which the routed parasitics exceeded.
- Routing, antennas and hold: the ECO routes every signal net again, and
  the router's checker did not report the minimum-area markers that
  sign-off found. No antenna round and no hold repair follow the reroute.

5. Own scripts
==============

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.939 ns, fail   0.587 ns
Insertion delay                             3.274 ns, fail   1.545 ns
Register file read, setup                   +0.648 ns        --
Forwarding, setup                           -0.942 ns, fail  --
Hold buffers on read or forwarding paths    --               0 of 665
Utilization, routed (bound 46.5%)           52.25%, fail
Scan shift, final netlist                   8 of 8 chains
Four-state check, RTL bench from random     21 of 21, 24 of 24
==========================================  ===============  ===============

The tree figures grew against r13 (0.346 and 2.083 ns) because the ECO
routed the clock nets again as well. The extra DRC rules were not run on
r17, and ``make readback`` was not run on its views.
