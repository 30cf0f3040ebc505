=====================================================================
r52 to r54: The ECO's best round, repair buffers, the IN clock's skew
=====================================================================

r51 (``runs/r48_r50_area.rst``, section 5) recovered 31,563 um2 in the
routed-block ECO and missed setup by 0.036 ns, because the ECO kept its
third round (-0.036 ns) over its second (-0.011 ns). r52 keeps the best
round and sizes for a margin. r53 adds a second pass of the data step
and takes out repair buffers with wide slack, for the 34,200 um2 that the
routed bound still needs. r54 takes one balancing buffer out of the
clock tree ahead of the IN register gates, on r52's routed block.

1. r52: the best round kept
===========================

Commit c800762 (branch ``eco-v2``) is r51's flow with three changes to
``flow/route_eco.tcl``:

- each round saves its database as ``8_route_round_N``, checks antennas on
  it and keeps its extraction and timing reports under the round's name;
  the stage's ``8_route.odb``, antenna report and ECO reports are those of
  the round with the best setup slack (then the smaller TNS);
- the setup sizing aims at 0.05 ns instead of zero, to cover the change
  that rerouting the resized cells brings (0.025 ns in r51's third round);
- up to four rounds.

r52 is ``make THREADS=8 signoff`` in a clean clone of c800762, with every
stage built from synthesis. Placement reads as r48's (-0.146 ns, TNS
-7.48 ns) and the ECO starts from r48's extraction (-0.868 ns). From its
``reports/eco.txt``, scan controls held for setup:

==================  ===========  ==========  =========================================
Round               Setup (ns)   TNS (ns)    Changes
==================  ===========  ==========  =========================================
before              -0.868       -54.60      --
area steps          -0.834       -47.55      2,753 data cells (13,365 um2), 603 leaf
                                             clock buffers (18,391 um2), as r51
1                   -0.177       -1.59       3,465 cells new or resized, 6,423 nets
2                   -0.042       -0.07       49 cells, 133 nets
3                   -0.068       -0.12       13 cells, 40 nets
4                   -0.043       -0.07       6 cells, 19 nets
kept: round 2       -0.042       -0.07       --
==================  ===========  ==========  =========================================

The margin did not hold. Round 2 sized for +0.05 ns and extracted at
-0.042 ns, and round 3 at -0.068 ns. The worst path is the same in both
rounds and in r51's sign-off: from ``u_core.g_in[2]``'s source index bit
20 through the register file read decode (24 levels, about 6.0 ns of
data path) into slot 2's operand register ``g_register[2].q[40]``. Every
cell on it is already a size the sizing has chosen, and the rounds only
move it by the rerouting of their neighbours (its launch reads 0.02 to
0.03 ns later after round 3). Its clock side is the larger lever. The
launching ``g_in[2]`` clock gate sits behind five of the tree's balancing
buffers (``delaybuf_57``, ``_58``, ``_45``, ``_39``, ``_40``, about
0.55 ns), and the register launches at 2.34 ns where the capturing
operand register is clocked at 2.17 ns, so the path gives 0.17 ns of skew
away. The IN register's own inputs come from ports with 3.2 ns of input
delay. One balancing buffer less ahead of that gate would give the class
about 0.11 ns; it changes the tree's balance on purpose and needs its
own hold and port checks, so it is not in r52.

Sign-off of r52 (``signoff run`` inside ``make signoff``): SIGNOFF FAIL,
27 passed, failed on slack and on the record. Setup misses by
0.042045 ns at the slow corner on 2 of 9,886 endpoints, on the path
above, which is the ECO's own reading of round 2 to the picosecond; hold
+0.0269 ns; electrical, routing, antennas, IR drop, LVS and the main DRC
decks pass. The record fails on the cell area (941,170 um2 against
973,020) and power (41.28 against 45.09 mW). ``make signoff`` was stopped
by mistake once the sign-off run had started (a process kill meant for
another run matched its command line); the sign-off run itself went on
to its verdict, and of the project's scripts only ``make THREADS=8
utilization`` was run afterwards: 47.84% routed, 45.77% placed.

2. Repair buffers that slack leaves removable
=============================================

Placement's repair buffers are the largest share of the area after
synthesis (153,852 um2 on r47's final database). A what-if on r52's
routed block before the ECO, with the ECO's scaled extraction
(``runs/trials/r52_unbuffer_whatif.tcl``), reads the setup slack through
each of the 15,131 repair buffers and at its driver, with the fanout its
driver would take over and the hold slack at its output. The table
counts the buffers whose smaller slack of the two is at least the
threshold:

=========  ================  ===========  ==============================
Slack      Buffers           Area (um2)   Of them, merged fanout at most
(ns)                                      8 and hold 0.10 ns or more
=========  ================  ===========  ==============================
0.2        11,315            106,382      5,575, 59,126 um2
0.3        9,874             90,083       4,624, 47,770 um2
0.4        8,629             77,170       3,811, 38,794 um2
0.5        7,498             66,129       3,096, 31,522 um2
0.7        5,695             48,786       1,941, 19,556 um2
1.0        4,222             34,432       1,041, 9,952 um2
=========  ================  ===========  ==============================

Half of the buffers with slack serve more than eight loads together with
their driver's other loads, so the fanout limit, not timing, keeps them.
With one removal per net and the merged load under half the driver's
limit, 2,302 buffers (21,981 um2) remain at 0.5 ns. Removed without
routing, the merged net keeps the extraction of its driver's part only
(``fanout7737``: 0.096 pF where the two parts read 0.141 pF), so the
timing after such a removal is optimistic and was not used. The removal
therefore has to happen inside incremental routing, where the merged
nets are routed again and extracted in the next round.

3. r53: a second data pass and the buffer step
==============================================

Commit 4c14cc5 adds to c800762, in the ECO's first round:

- a second pass of the data step, after the first, which takes a further
  size off where the first left 0.25 ns or more;
- the buffer step (``area_choose_buffers``, ``area_remove_buffers`` in
  ``flow/area_recovery.tcl``): on the extraction, after the other steps,
  repair buffers with 0.4 ns of setup slack through them and at their
  driver, 0.10 ns of hold slack, at most eight merged loads, a merged
  load within 35% of the driver's limit and at most 0.08 pF taken over,
  no chain of two and no SRAM or port net, are chosen; they are removed
  once ``global_route -start_incremental`` has begun, so that the merged
  nets are routed again.

Its first attempt ran the ECO on r52's ``8_route_before_eco.odb`` in a
session of its own (as ``runs/trials/r29_eco_round.tcl`` did for r29 and
r33). The steps ran and read as follows before it stopped:

=====================================  =====================  ===========
Step                                   Changed / candidates   Area (um2)
=====================================  =====================  ===========
Data cells, first pass                 2,753 / 3,132          -13,365
Data cells, second pass                885 / 1,318            -3,484
Leaf clock buffers                     603 / 640              -18,373
Repair buffers chosen                  1,362 / 6,304          -10,199
=====================================  =====================  ===========

Setup after the first three steps read -0.838 ns (TNS -47.65 ns), against
-0.834 ns without the second data pass. Together the four steps take
45,421 um2, which would leave the routed block at about 47.3%, still over
46.5%. The session then stopped at ``global_route -start_incremental``:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

In a new session, incremental routing reads its routes from the
detailed wires when it starts, and the pins of the cells that the area
steps had resized no longer meet them. A second attempt started and
ended incremental routing once before any change, and stopped the same
way at the round's own start. The flow's routing session, where the same
steps run before the same command, has not met it (r51, r52). r53 was
then started as ``make THREADS=8 route`` in a clone of 4c14cc5 with r52's
stages up to global route (same checksums in the stamps), and stopped in
detailed routing to free the cores for r54. The buffer step is therefore
not yet judged on an extraction, and 4c14cc5 stays on its branch as
``runs/trials/r53_buffer_step.patch``.

4. r54: one balancing buffer less ahead of the IN register gates
================================================================

The IN register gates of slots 0 to 2 hang from ``delaybuf_40_clk``,
which hangs from ``delaybuf_39_clk``; neither drives anything else. A
what-if on r52's kept round with its scaled extraction, connecting the
loads of each buffer in turn to its input net without routing:

===============================  ===========  ==========  ==============
Change                           Setup (ns)   TNS (ns)    IN gate clock
                                                          (slot 2, ns)
===============================  ===========  ==========  ==============
None (r52, round 2)              -0.0420      -0.072      1.751
``delaybuf_39_clk`` taken out    +0.0079      0.000       1.644
and ``delaybuf_40_clk``          +0.0079      0.000       1.528
===============================  ===========  ==========  ==============

The worst path then moves to the operand registers' other inputs
(``g_unit_register[2].q[43]``, +0.01 ns), which the earlier IN clock does
not reach, so one buffer is enough. The worst clk hold endpoints read
+0.03 ns before and after (both corners loaded, scan controls free).

``flow/skew_eco.tcl`` (commit ce62653, on c800762) makes this a stage of
its own between the routed block and the final database (``8_skew``):
each balancing buffer (``delaybuf_*``) whose whole fan-out ends on IN
register gates is found by walking up from the four gates, the topmost
on each way is taken out inside incremental routing, its loads move to
its input net, that net's wire is destroyed and detailed routing routes
it again. On r52's ``8_route.odb`` it took out ``delaybuf_39_clk`` alone
(slot 3's gate shares its balancing buffers with other gates). Detailed
routing in this new session ended with no violation and no antenna
violation. The stage's database, extracted as the ECO extracts, read
+0.0079 ns of setup (TNS 0.000) and +0.02 ns of clk hold, as the
what-if had.

r54 is ``make THREADS=8 signoff`` in a clone of ce62653, with r52's
stage databases and stamps up to ``8_route.odb`` (same checksums; the
stage inputs of c800762 and ce62653 up to routing are equal), so that it
ran the skew stage and everything after it.

Its ``signoff run`` read SIGNOFF FAIL with 28 passed, failed on the
record alone: the cell area (941,124 um2 against 973,020) and power
(41.25 against 45.09 mW) moved with the area recovered. Setup passes by
0.007923 ns at the slow corner and hold by 0.025889 ns at the fast one;
slack (42 of 42), electrical, routing, antennas, IR drop (0.064%), LVS,
the main DRC decks, gate-level simulation (24 of 24), equivalence and
mutants pass. Of the project's scripts in ``make signoff`` only the
utilization report fails (47.84% routed, 45.77% placed); the scan shift
of the final netlist (8 of 8 chains), the random-start bench (24 of 24),
the clock tree report (skew 0.536 ns, insertion 2.513 ns, operand group
spread 0.117 ns), the register file path report (read +1.686 ns,
forwarding +0.008 ns) and the hold buffer report (none of 728 on a read
or forwarding path) pass. The skew against r48 (0.497 ns) grew with the
IN gates' earlier clock and stays under 0.6 ns.

=====================  ===========  ===========  ============  ==========
Run                    Setup (ns)   Hold (ns)    Cell area     Routed
                                                 (um2)         utilization
=====================  ===========  ===========  ============  ==========
r48 (release 1.4)      +0.0005      +0.0257      972,308       49.04%
r51                    -0.0358      +0.0287      940,745       47.82%
r52                    -0.0420      +0.0269      941,170       47.84%
r54                    +0.0079      +0.0259      941,124       47.84%
=====================  ===========  ===========  ============  ==========

5. State
========

r54 is release 1.5: it passes every sign-off check but the record, whose
figures ``signoff run signoff/vdp.toml --record`` then took from r54
(``runs/releases.rst``, section 6). It has not been rebuilt from a clean
checkout, since r52's stages up to routing were taken over. The routed
utilization still exceeds its bound by 1.34 points (34,600 um2) and the
placed one by 2.27 points, which no ECO step reaches. Next: the buffer
step and the second data pass judged in the flow's own routing session
(r53, 13,700 um2 by the choice on r52's extraction), and a placement that
keeps fewer of the placer's buffers.
