==================================================================
r25 to r33: Closure trials on r24's netlist and routed database
==================================================================

1. Setup
========

Each trial changed one thing against r24 (RTL fbecce5, flow 039bded) and
started from r24's stage databases, copied with their stamps into a clone
of 55557cf of its own (its flow is r24's but for comments). The placement and tree trials ran ``make THREADS=8 place`` or
``make THREADS=8 cts``; the routed-database trials ran one ECO round of
``flow/route_eco.tcl`` in a new session at four threads. The changes are in
``runs/trials/`` as patches and scripts, and the measurements of section 2
come from the scripts there. The region of r30 is the flow of 3da4c53
(``flow/cluster.tcl``).

=====  ===================================================  ==================
Run    Change against r24                                   Stage judged
=====  ===================================================  ==================
r25    placement net weight for critical nets 4 (default    placement
       1.9), ``r25_net_weight.patch``
r26    placement target density 0.70 (0.60),                placement
       ``r26_density.patch``
r27    loop region at 40% (``r27_loop_region.patch``,       placement, stopped
       ``CLUSTER_DENSITY=0.40``)
r28    clock tree leaves of sg13g2_buf_4 (buf_16),          tree and hold
       ``r28_sink_buffer.patch``
r29    a second ECO round on r24's final routed database,   routed, extracted
       ``r29_eco_round.tcl``
r30    loop region at 30% (``r27_loop_region.patch``,       global route, then
       ``CLUSTER_DENSITY=0.30``)                            sign-off
r31    loop region at 40% with placement driven by wire     placement
       length alone, ``r31_loop_region_wirelength.patch``
r32    power recovery after placement                       placement
       (``repair_timing -recover_power 100``),
       ``r32_recover_area.tcl``
r33    the ECO round on r24's database before the ECO,      routed, extracted
       with the nets it changes estimated by the
       placement model (``est::set_parasitics_src
       placement``), and the same round without it
=====  ===================================================  ==================

2. What limits the loop on r24
==============================

Estimate against extraction
---------------------------

``runs/trials/wire_caps.tcl`` on r24's routed database before the ECO,
over the 1,341 nets driven along the 200 worst setup paths, gives the wire
capacitance of each net under the placement estimate (the flow's wires, 20%
heavier than the platform's), the global-route estimate and sign-off's
slow SPEF (capacitance scaled by 1.12):

==================  =====  ========================  ====================
Placement estimate  Nets   Global route / placement  SPEF / placement
==================  =====  ========================  ====================
under 3 fF          427    2.03                      0.95
3 to 10 fF          314    1.41                      0.96
10 to 30 fF         367    1.19                      0.98
30 to 100 fF        188    0.84                      1.05
100 fF and over     45     0.76                      1.01
==================  =====  ========================  ====================

The placement estimate matches extraction within 5% in every class; the
global-route estimate reads twice the capacitance of short nets. On one
loop path of r24's globally routed database (``path_estimates.tcl``, from
``g_register[3].q[24]`` to ``g_register[2].q[60]``) the global-route
estimate gave -1.118 ns and the placement estimate -0.428 ns, every cell
5 to 15% slower. The flow's figures at global route (-1.119 ns on r24) are
therefore pessimistic, and the loop's own figures change little from
placement to sign-off: ``endpoint_parasitics.tcl`` on the same database
gives -0.409 to -0.592 ns on loop endpoints under the placement estimate
and -0.426 to -0.496 ns with the SPEF. The endpoints that differ most start
at the load aligner's select ``u_scratchpad.e3_sram5[0]`` (-0.490 ns
estimated, -0.988 ns extracted), the net held out of the repair inside
timing-driven placement (``flow/place.tcl``); the ECO fixed those.

Geometry of the operand registers
---------------------------------

``operand_geometry.tcl`` follows each ALU-copy operand register input back
through buffers to the last gate of its forwarding mux:

=====  ===============================  ===============================
Slot   r24, placed                      r30, placed (loop region at 30%)
=====  ===============================  ===============================
0      60 buffers, 312 um (p90 507)     64 buffers, 292 um (p90 418)
1      43 buffers, 130 um (p90 288)     62 buffers, 205 um (p90 325)
2      43 buffers, 147 um (p90 393)     59 buffers, 255 um (p90 481)
3      34 buffers, 86 um (p90 180)      54 buffers, 232 um (p90 412)
=====  ===============================  ===============================

(buffers between the last gate and D over the slot's 64 registers; median
and 90th percentile of the gate-to-register distance.)

On r24 the units' copy of each register sat 5 to 9 um from the ALU copy,
since both take the same mux output, and the units pulled each slot's pair
towards them: the multiply slots' registers lay at x = 1,077 and 1,254 um,
the shift slots' at 398 and 641 um, so the forwarding from slot 2 to slot 0
crossed 860 um. On r30 the four slots' ALU copies lie within x = 840 to
1,107 um and y = 654 to 888 um. The last gate still sits a few hundred
microns from its register, now inside the region.

Room elsewhere
--------------

``unit_copy_slack.tcl`` on r24's final database with the slow SPEF gives the
worst path from each units' copy: +0.084 and +0.250 ns into the multiply
slots' E2 registers, -0.210 and -0.502 ns into the scratchpad's
``read_issued`` from the shift slots. The units' paths have no room to take
a longer wire, so the units' copy cannot move away from its units without
a cost there.

3. Results
==========

Placement figures are at the slow corner with the placement estimate, from
``reports/place.txt``; r24's placement read -0.397 ns, TNS -28.75 ns,
888,586 um2.

r25 and r26: placement settings
-------------------------------

===========================  ========  =========  ==========
Trial                        WNS (ns)  TNS (ns)   Area (um2)
===========================  ========  =========  ==========
r24                          -0.397    -28.75     888,586
r25, net weight 4            -0.400    -29.50     887,777
r26, density 0.70            -0.789    -67.96     886,881
===========================  ========  =========  ==========

A heavier weight on the critical nets left the loop where it was; a denser
placement made it worse.

r27: loop region at 40%
-----------------------

The region held 7,995 cells (7,483 loop gates and 512 operand registers,
108,719 um2) in 583 by 465 um. The region converged at iteration 417 with
the repair buffers of timing-driven placement inside it::

   [INFO GPL-1002] Placed Cell Area            166322.4023
   [INFO GPL-1004] Minimum Feasible Density        0.9600 (cell_area / free_area)
   [WARNING GPL-1015] High uniform density (>0.96) may cause congestion or legalization issues.

after which the whole block's wire length rose from 3.8 to 9.6 m by
iteration 510, and the repair after placement started at -6.279 ns on
8,079 endpoints (``u_core.g_mac[1].u_mac.e2_sum0[20]``). It was stopped.

r28: clock tree leaves of buf_4
-------------------------------

===========================  ========  =========  ==========  =============
Stage                        WNS (ns)  TNS (ns)   Area (um2)  Fast hold (ns)
===========================  ========  =========  ==========  =============
r24, tree                    -0.564    -76.59     954,770     --
r28, tree                    -0.749    -117.87    947,042     --
r24, hold                    -0.592    -93.40     963,000     0.060
r28, hold                    -0.746    -168.41    956,383     -0.159
===========================  ========  =========  ==========  =============

The smaller leaves saved 7,700 um2 (0.3 points of utilization) and cost
0.18 ns on the loop, whose registers sit on gated leaves.

r29: a second ECO round
-----------------------

On r24's final database, in a new session, the round resized 124 cells and
changed 830 nets; detailed routing ended with no violation and no antenna
violation. The resizer read -0.416 ns at its end; extraction read::

   eco before  slow setup -0.502 ns (tns -44.80 ns), fast hold -0.2490 ns
   eco after   slow setup -0.607 ns (tns -60.10 ns), fast hold -0.2483 ns

with ``read_issued[5]`` at -0.61 ns and the loop at -0.59 ns. Detailed
routing in a new session did not stop with DRT-1010 as the trials of
``runs/eco_trials.rst`` did, which points at the in-session extraction of
those trials (r22) as their cause.

r30: loop region at 30%
-----------------------

Region 673 by 537 um around the same 7,995 cells:

================  ========  =========  ==========  =========================
Stage             WNS (ns)  TNS (ns)   Area (um2)  r24 WNS / TNS
================  ========  =========  ==========  =========================
Placement         -0.118    -6.55      887,802     -0.397 / -28.75
Tree              -0.374    -27.88     955,908     -0.564 / -76.59
Hold              -0.585    -40.96     966,995     -0.592 / -93.40
Global route      -1.079    -422.92    973,605     -1.119 / -479.66
================  ========  =========  ==========  =========================

The hold stage's worst path starts at ``scan_mode``, which the flow leaves
free and sign-off holds at 0; the loop read -0.374 ns there. At global
route the worst path runs from the units' copy of slot 3 to an SRAM
address (-1.079 ns) and the loop reads -0.951 ns, both on the
global-route estimate. The region took the register file to the west edge
(x = 99 um). Detailed routing, the ECO and sign-off of r30 follow in
section 4.

r31: loop region with placement by wire length
----------------------------------------------

Without timing-driven placement the region brought the four slots' ALU
copies within 300 um of each other, but the last gate of each forwarding
mux sat a median 189 to 486 um from its register (``operand_geometry.tcl``)
and the repair after placement read -1.100 ns (TNS -244.93 ns) on the loop.
The cell area was 851,511 um2, 37,000 um2 less than r24's, in part since
timing-driven placement keeps the buffers of the repair it runs inside.

r32: power recovery after placement
-----------------------------------

On r24's placed database ``repair_timing -recover_power 100 -setup_margin
0.1`` resized 1,198 cells and took 5,389 um2 (0.2 points) off, with the
worst slack unchanged and TNS from -28.75 to -406.64 ns. Not taken.

r33: placement parasitics for changed nets in the ECO
-----------------------------------------------------

The round of ``flow/route_eco.tcl`` on r24's database before the ECO, with
``est::set_parasitics_src placement`` after the start of incremental
routing, and the same round without it, in the same conditions, gave the
same ECO: 238 cells new or resized, 1,116 nets changed, and the same
figures::

   eco before  slow setup -0.988 ns (tns -76.57 ns), fast hold -0.1785 ns
   eco after   slow setup -0.615 ns (tns -53.68 ns), fast hold -0.2489 ns

The setting had no effect on the resizer. Both differ from r24's round in
the routing session at eight threads (-0.502 ns).

4. r30 routed
=============

r30 went on with ``make THREADS=8 signoff`` in its clone. Detailed routing
ended with no violation, and the ECO (``reports/eco.txt``)::

   before  slow setup -0.899 ns, tns -116.77 ns, fast hold -0.2806 ns
   after   slow setup -0.406 ns, tns -20.20 ns, fast hold -0.3635 ns
   cells new or resized: 212
   nets changed: 700
   hold endpoints given a delay cell: 1

against r24's -0.988 to -0.502 ns and TNS -76.57 to -44.80 ns. The worst
paths after the ECO are all in the loop (slot 3 into slots 1 and 0, -0.41
to -0.31 ns). The 166 hold endpoints the ECO left are all on ``clk_ctrl``,
which the session with both corners loaded misjudges. The trial was stopped
after the GDS, since the run of 3da4c53 (r34) repeats it with the region
committed to the flow.

5. Not checked
==============

Whether r25 and r26 move the loop after the tree and global route was not
measured; they were judged at placement only. r28 was not taken past the
hold stage, nor r31 and r32 past placement.
