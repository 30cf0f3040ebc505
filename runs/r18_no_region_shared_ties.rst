=============================================================
r18: No loop region, shared tie cells, repair at global route
=============================================================

1. Setup
========

RTL fbecce5 (second copy of the operand registers) with the flow of
6e62c96. Against r17's flow (733a427):

- no placement region for the loop (``flow/cluster.tcl`` removed);
- the long-wire repair inside incremental global routing back, as on r13;
- the final database taken from the routed one: the routed-database ECO is
  no longer in the main line and stays a separate target (``make eco``);
- tie cells shared by up to eight loads within 25 um
  (``flow/tie_cells.tcl``).

The E3 aligner selects stay held out of the repair inside timing-driven
placement, as on r17. ``make THREADS=8 signoff`` ran in a clean clone. It was
started at 836229f and stopped in placement, once a trial had shown that
``repair_tie_fanout -max_fanout 8`` still gave every tie load a cell of its
own (2,354 cells); the tie script was committed as 6e62c96 and the run
started again in the same folder, where synthesis, floorplan, scan
replacement and the grid were kept, since their inputs are the same in both
commits (the stage stamps hold their hashes). From placement to GDS took 55
minutes, and the views, sign-off and own scripts 30 more.

2. Flow figures
===============

Slow-corner figures of each stage, with placement parasitics up to the hold
stages and the global route's at global route. Area is the standard-cell
area without fill.

================  ========  =========  ========  ==========  ======
Stage             WNS (ns)  TNS (ns)   Cells     Area (um2)  Util.
================  ========  =========  ========  ==========  ======
Placement         -0.397    -28.75     59,408    888,586     45.8%
Tree              -0.564    -76.59     60,943    954,770     48.4%
Hold              -0.592    -93.40     61,447    963,000     48.7%
Global route      -1.119    -479.93    62,238    967,571     48.9%
Routed (final)    --        --         62,265    967,717     48.86%
================  ========  =========  ========  ==========  ======

Placement against r13 and r17, from ``logs/place.log``:

==========================================  ============  ============  ============
Figure                                      r13           r17           r18
==========================================  ============  ============  ============
Wire length, second timing-driven pass (m)  3.41          5.13          3.66
Repair area inside placement (um2)          238,581 +     260,631 +     248,501 +
                                            28,812        95,132        32,963
Long wires at the second pass               5             166           7
Tie cells                                   2,354         2,354         746
Placed utilization                          45.4%         48.4%         45.8%
Setup at placement (ns)                     -0.692        -0.560        -0.397
==========================================  ============  ============  ============

The second operand register copy shows here: without a region, placement
reads -0.397 ns against r13's -0.692 ns on the RTL before the copy. The tie
script took 11,600 um2 off the placed area in a trial on r18's first
placement (900,256 to 888,622 um2) and no tie net has more than eight loads.
Global routing ended with no overflow (Metal2 56%, Metal3 53%), its repair
on the routed parasitics added 61 buffers on 42 nets, and detailed routing
ended with no violation. Of 15 nets that broke the antenna rule after routing, one
round of diodes left none.

3. Sign-off
===========

``signoff run signoff/vdp.toml`` on the final GDS, with the pending list of
r17 still in place::

   FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst
                     u_scratchpad.g_sram[0].u_sram.u_macro/A_ADDR[2] 0.6046 ns (at most 0.5952)
   FAIL  slack       setup/func/slow_1p08V_125C: -1.0257 ns (at least 0),
                     u_scratchpad.e3_sram5[0]$_DFFE_PP_/Q to
                     u_core.u_operand.g_register[3].u_register.q[59]$_DFF_PN0_/D;
                     370 of 9886 endpoints miss, by 75.74 ns in all
                     hold/func/fast_1p32V_m40C: -0.007443 ns (at least 0),
                     u_core.g_mac[1].u_mac.e2_sum1[13]$_DFF_P_/Q_N to
                     u_scratchpad.u_dma_queue.entry_address[13]$_DFFE_PP_/SCD;
                     3 of 9883 endpoints miss, by 0.0103 ns in all
   PASS  lvs         10 of 10 items passed, 1000 s
   FAIL  drc         3 of 4 items passed, 1010 s
                     fail pending/*: nothing fails under the pending row vdp:drc:*: remove the row
   SIGNOFF FAIL vdp (not signed off): 22 passed; failed: routing, antenna, drc,
   clocks, record; open: slack, electrical

Routing (0 violations, 0 opens), antennas (0 nets), DRC on the main decks
(590 rules, 0 markers) and clocks passed; they failed only on r17's pending
rows, which nothing failed under any more, and the record on r17's figures.
Gate-level runs (24 of 24), equivalence, bench, coverage, mutants, LVS, IR
drop (0.055%) and crossings passed. Power on the workload is 44.43 mW at the
typical corner, wire length 4.53 m.

The failing setup endpoints by start and end, from the final database with
sign-off's slow-corner SPEF (370 endpoints):

=====  ========  ====================================================================
Ends   Worst     Start -> end
=====  ========  ====================================================================
50     -1.026    E3 aligner selects (``u_scratchpad.e3_sram5``) -> operand registers
100    -0.630    bundle registers (``u_core.g_in``) -> operand registers
27     -0.563    E3 aligner selects -> register file entries
180    -0.484    operand registers -> operand registers (the forwarding loop)
8      -0.482    E3 bank selects -> operand registers
5      -0.458    smaller classes (unit register to scratchpad, shifter slot to SRAM
                 enables and operand registers)
=====  ========  ====================================================================

4. Diagnosis
============

- The forwarding loop improved from -0.794 ns (r13) to -0.484 ns with the
  second operand register copy; ``scripts/loop_report.tcl`` gives 28.6
  stages on the mean worst path, 6.61 ns of cell delay and 0.09 ns of wire.
- The worst class starts at the E3 aligner selects, which the flow holds out
  of the repair inside timing-driven placement (a workaround for the
  RSZ-2008 stop of r15 and r16, both with the region). Held, each select's
  165 fF fanout was buffered after placement by buf_1 fanout cells, and an
  o21ai_1 on the path drives 66 fF with a 1.0 ns slew.
- Hold: two scan links from a gated branch of the tree (the multiply
  units' E2 registers) to ungated registers read +0.100 ns at the hold
  stage, above its 0.06 ns margin, and -0.007 ns at sign-off. The third
  endpoint is an SRAM data input at -0.001 ns.
- Slew: one SRAM address pin, 1.6% over its limit at the slow corner only.
- Utilization after routing is 48.86% against the derived bound of 46.5%;
  the tree stage adds 66,000 um2, most of it buf_16 clock buffers.

5. Own scripts
==============

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.522 ns         0.252 ns
Insertion delay                             2.282 ns         1.002 ns
Register file read, setup                   +1.085 ns        --
Forwarding, setup                           -1.026 ns, fail  --
Hold buffers on read or forwarding paths    --               0 of 507
Utilization, routed (bound 46.5%)           48.86%, fail
Scan shift, final netlist                   8 of 8 chains
RTL bench from random initial values        24 of 24
==========================================  ===============  ===============

6. Sign-off with r18's pending list
===================================

With ``signoff/pending`` rewritten for r18, two more runs of the command on
the same build gave::

   --record    SIGNOFF OPEN vdp (not signed off): 27 passed; open: slack, electrical
   --release   SIGNOFF FAIL vdp (not signed off): 28 passed; failed: slack, electrical

The record run wrote ``runs/signoff.csv``, which the release run's record
check then passed (17 of 17). r21, which adds a hold repair at global
route to this flow, later replaced r18 as the run of release 1.0.

7. Next
=======

r19 ran the flow of effeee4 on the same netlist, with the E3 selects no
longer held and hold repaired with a 0.10 ns margin. Its placement reads
46.03%, over the 46% of the floorplan check in CI, and its global route
overflowed (r19_e3_selects_hold_margin.rst). r20 ran the hold margin alone
on r18's placement and tree (r20_hold_margin.rst).
