=====================================================
r48 to r50: Where the area goes and what comes back
=====================================================

Release 1.4 (r47) passes sign-off, and the project's utilization report
fails its bounds: 49.04% routed against 46.5% and 45.77% placed against
43.5% (``doc/specification.rst``, section 10.1). Meeting the routed bound
takes the cell area from 972,308 um2 to 906,542 um2 or less (the SRAMs'
296,931 um2 and the core of 2,588,115 um2 stay), 65,766 um2 off; the
placed bound takes 58,849 um2 off the placed 887,748 um2. This record
finds where the area goes, tries the largest share at placement (r49),
and adds area recovery to the routed-block ECO (r50). r48 is the clean
rebuild of release 1.4's flow.

1. Where the area goes
======================

``runs/trials/r47_area_breakdown.tcl`` splits the cell area by the name
that the step which made a cell gives it, on r47's placed and final
databases:

===========================  ===========  ===========
Class (um2)                  5_place      9_final
===========================  ===========  ===========
Synthesis cells              734,917      739,838
Repair buffers               149,550      153,852
Clock tree                   --           62,118
Hold delay cells             --           11,855
Port buffers                 3,280        3,280
Antenna diodes               --           1,203
ECO cells                    --           161
Total                        887,748      972,308
===========================  ===========  ===========

The tree is 1,341 buf_16 cells (60,828 um2); hold repair added 726
dlygate4sd3_1. The repair buffers (placement, and the tree stage's own
repair) are the largest share after synthesis. The same script follows
each repair buffer tree from its driver to the cells it serves. Under the
kit's fanout limit of 8, a tree of b buffers serves at most 8 + 7 b
sinks, so a tree that serves eight sinks or fewer exists for slew,
capacitance, wire length or timing, not for fanout:

=================  ======  =======  ==============  ==========
Sinks per tree     Trees   Buffers  Fanout minimum  Area (um2)
=================  ======  =======  ==============  ==========
1 to 8             5,752   6,672    0               72,919
9 to 16            1,262   2,360    1,310           24,874
17 to 64           643     3,425    2,363           31,137
65 and more        92      1,752    1,394           14,301
=================  ======  =======  ==============  ==========

(r47, 5_place.) Half the placed repair area serves nets that need no
buffer for fanout. The placement log says where it comes from. Global
placement runs timing-driven iterations, and the first, at overflow
0.631, keeps its resizer changes ("keep resizer changes at: 1", the
default of ``-keep_resize_below_overflow``): repair_design inserted 7,738
buffers in 2,175 nets (1,902 fanout, 484 slew, 81 capacitance and 7
wire-length violations), and a second pass, which buffers by the slack
it estimates at that overflow, then inserted 16,713 and removed 6,873
buffers (+9.3% area) (GPL-0107: 247,413 um2, +30.10%, for both). The second
iteration, at overflow 0.193, took 1.3% back. These buffers are what
placement's setup repair starts from: it began at -1.058 ns on 930
endpoints and ended at +0.100 ns by its own reckoning (-0.146 ns in the
stage report, slow corner, scan controls held).

2. r49: placement without the kept resizer changes
==================================================

r49 ran the placement stage of r48's flow from r48's 4_pdn.odb with
``-keep_resize_below_overflow 0`` (``runs/trials/r49_keep_resize.patch``),
so that both timing-driven iterations are virtual and only the flow's own
repair_design and repair_timing after global placement add buffers:

=============================  ==============  ===============
Placement (5_place)            r47/r48         r49
=============================  ==============  ===============
Cell area                      887,748 um2     846,889 um2
Utilization (bound 43.5%)      45.8%           44.2%
Repair buffers                 149,550 um2     95,887 um2
Trees of 1 to 8 sinks          6,672 buffers   1,272 buffers
Setup repair, start            -1.058 ns, 930  -7.242 ns, 2,547
Setup repair, end              +0.100 ns       -1.272 ns, 2,070
Stage report, slow corner      -0.146 ns,      -1.275 ns,
                               TNS -7.48 ns    TNS -408.30 ns
=============================  ==============  ===============

The placement comes 40,859 um2 smaller and still over its bound, and
setup repair after global placement, limited to 2% of buffers as in the
flow, does not recover what the placement-time rebuffering gave: the
forwarding loop's operand registers lead the failing paths at -1.275 ns.
Not taken. The buffers that the timing-driven placement keeps are what
closes the loop at this stage; taking them out is a change to the
placement and repair strategy as a whole, not a setting.

3. Area recovery on the routed block
====================================

The routed block's extraction is the only timing that tracks sign-off
(``runs/r43_r46_setup_closure.rst``, section 4), so area is recovered
there, in the ECO, where a change can be judged on the slack sign-off
will see. Two what-ifs on r47's routed database with the scaled SPEFs of
its ECO's last extraction (``runs/trials/r47_unchecked_downsizing.tcl``)
size cells down without any check:

==============================================  ==========  ===========  =========
Change, all at once                             Cells       Area (um2)   Setup
                                                                         (ns, TNS)
==============================================  ==========  ===========  =========
None (r47 as routed)                            --          --           +0.0005,
                                                                         0.000
Data cells one size down where the slack        3,354       -16,036      -0.598,
through them exceeds 0.3 ns                                              -43.06
Leaf clock buffers outside the operand groups   640         -13,935      -0.041,
to buf_8                                                                 -0.078
The same to buf_4                               640         -19,741      -0.247,
                                                                         -4.32
==============================================  ==========  ===========  =========

The data cells' worst path is an SRAM data input whose last buffer, left
as a buf_1, drives 0.30 pF; sized down by one step everywhere, every data
cell with a smaller size would give 30,706 um2 at most (r47). The leaf
buffers drive 34 fF at the median and 50 fF at the 90th percentile; one
drove 210 fF.

``flow/area_recovery.tcl`` therefore judges each change on its own, in
the ECO's first round, after the round's setup sizing:

- Data cells outside the clock network whose output's setup slack is
  0.25 ns or more go one size down, largest slack first. A change stays
  if the slack at the cell's output is still 0.10 ns or more and its net
  stays within 90% of its slew and capacitance limits; otherwise the cell
  goes back. Nets into the SRAMs are left out.
- Leaf clock buffers (buf_16 driving flip-flops only) outside the operand
  groups' trees go to buf_8. A change stays if the setup slack at the
  flops' outputs stays 0.10 ns or more (or loses nothing) and the hold
  slack at their data inputs 0.03 ns or more (or loses nothing), with the
  output's capacitance within 90% of its limit.

On r47's routed database without routing
(``runs/trials/r47_area_whatif.tcl``):

=====================================  =====================  ===========  ==============
Step                                   Changed / candidates   Area (um2)   Setup (ns, TNS)
=====================================  =====================  ===========  ==============
None (r47 as routed)                   --                     --           +0.0005, 0.000
Data cells                             3,318 / 3,625          -16,420      see below
Leaf clock buffers to buf_8            607 / 640              -13,216      -0.0050, -0.008
=====================================  =====================  ===========  ==============

Together 29,636 um2, 3.0% of the cell area: the routed utilization would
go from 49.04% to 47.90%, still over 46.5%. The electrical violators
read the same before and after (the fanout lines of the functional
mode's report, which sign-off's own reading passes on r47). Applied at
once in a new session (``diag`` runs on the lists the steps wrote), the
3,318 data changes read -0.0231 ns (TNS -0.074 ns), and with the clock
changes -0.0050 ns (TNS -0.008 ns). No cell on the worst path was
changed. Its o21ai_1 ``_129202_`` had a side input whose driver went one
size down: the timer carries the worst slew of all of a cell's inputs to
its output, so the slower edge on that input (0.109 to 0.154 ns at the
output) reached the path through ``_129204_``, ``_129206_`` and
``place25068`` and took 0.050 ns from it (+0.027 to -0.023 ns). The check
at the changed cell's own output cannot see that.

A second version of the data step (``runs/trials/r50_next_stage_check.patch``)
also reads the setup slack at the outputs of the cells that the changed
cell drives, before and after, and undoes the change where one of them
falls under the kept slack and below its value before. On the same
database:

=====================================  =====================  ===========  ==============
Step, second version                   Changed / candidates   Area (um2)   Setup (ns, TNS)
=====================================  =====================  ===========  ==============
Data cells                             3,248 / 3,625          -16,152      +0.0004, 0.000
Leaf clock buffers to buf_8            607 / 640              -13,216      +0.0004, 0.000
=====================================  =====================  ===========  ==============

It keeps 29,368 um2 of the 29,636 and loses no slack on the old wires.
The data step took 1,051 s at three threads on a loaded machine (579 s
for the first version at four). r50 had started with the first version
before this was found; the second is not yet in the flow.

4. r48 and r50
==============

r48 ran ``make THREADS=8 signoff`` in a clean clone of 863624d, the commit
of release 1.4's notes, with nothing taken over from another build. Its
``signoff run`` read SIGNOFF PASS (29 passed; the lock is not applicable
outside the project's own folder), and of the project's scripts only the
utilization report failed (49.04% routed, 45.77% placed), so ``make
signoff`` ended with an error. Every database from the floorplan to
``9_final.odb``, the final netlist and every report under
``build/flow/reports`` equal r47's byte for byte, as does the routed
picture drawn from r48's GDS; the one new report is the global-route setup
list, which r47 had lost to a name clash. The flow therefore repeats
exactly at eight threads from a clean checkout. A later ``make
picture-routed`` in r48's folder without ``THREADS=8`` took the stamps for
stale and rebuilt the floorplan to placement at four threads (all four
databases again equal to r47's) before it was stopped in the tree stage;
no stage from the tree on was touched, and the sign-off figures come from
the run before it.

r50 ran ``make THREADS=8 signoff`` in a clean clone of ff064b1 (branch
``area-eco``), the flow of 863624d with the two area steps in the ECO's
first round (the first version of the data step) and a third round
allowed. Up to the routed block before the ECO it repeats r48. The ECO's
rounds, from its ``reports/eco.txt``, scan controls held for setup:

==========  ===========  ==========  =========================================
Round       Setup (ns)   TNS (ns)    Changes
==========  ===========  ==========  =========================================
before      -0.868       -54.60      --
1           -0.889       -37.13      4,033 cells, 7,397 nets: 3,379 of 3,690
                                     data cells down (16,747 um2), 610 of 640
                                     leaf clock buffers to buf_8 (13,281 um2),
                                     setup sizing, 5 slew and 5 capacitance
                                     fixes, 3 hold cells
2           -0.131       -2.73       64 cells (setup sizing), 139 nets
3           -0.047       -0.16       17 cells, 44 nets
==========  ===========  ==========  =========================================

r48's ECO read -0.210 ns after its first round and 0.000 ns after its
second. The routed block of r50 after the third round has 942,746 um2 of
cells (``scripts/utilization.tcl`` on its ``8_route.odb``): 47.90% against
the bound of 46.5%, from 49.04% on r48, 29,562 um2 less. Setup misses by
0.047 ns, so r50 is not a release. Its sign-off, in ``make signoff``,
read the same: setup -0.046988 ns at the slow corner on 5 of 9,886
endpoints (TNS -0.160 ns), the worst from slot 3's units' operand register
to SRAM 3's ``A_ADDR[3]``, the only failing item of the slack group. It
ended SIGNOFF FAIL with 27 passed, failed on slack and on the record
(whose figures are r48's); hold, electrical, routing, antennas, IR drop,
LVS and the main DRC decks passed.

Why the first round lost 0.889 ns where the what-ifs lost at most
0.023 ns: the worst path after it runs from ``g_in[1]``'s source index
through the register file read decode into slot 1's operand registers,
where the and3 ``_119841_`` drives 0.20 pF. On the extraction before the
ECO (standalone session on r48's ``8_route_before_eco.odb``) the slack at
its output is -0.189 ns. In the ECO's first round the setup sizing sized
``place32746`` on that path up from buf_2 to buf_4; the data step then read
0.740 ns of slack at these cells' outputs and took ``_119841_`` from and3_2
to and3_1, ``place32746`` back to buf_2 and ``place32745`` from buf_8 to
buf_4. The routing session times a net whose driver has changed on
estimated parasitics once ``global_route -start_incremental`` has begun
(the log's EST-0026 warnings, "Missing route to pin", name such pins,
``_119841_/X`` among them), and after the setup sizing those estimates
left the path 0.93 ns lighter than its extraction. The what-ifs, in a
session without incremental routing, kept the extracted parasitics of
every changed net and read the same path correctly. The ECO's first
version therefore judged its area changes on wrong loads, and the next two
rounds' sizing won back all but 0.047 ns.

The steps belong before ``global_route -start_incremental`` and before the
setup sizing, as the what-ifs ran them, with the second version's check of
the next stage. Commit 956cb06 on the branch ``area-eco`` makes both
changes and corrects the comment of ff064b1 that put the what-if's
-0.023 ns down to incremental timing (it was the slew carried through a
side input, above); it has not been run, and whether the routing session
keeps a changed net's extraction before incremental routing begins is not
yet shown. The area they gave back on r50 (29,562 um2) still leaves 47.90%,
1.4 points over the routed bound, and the placed bound is untouched by
any ECO: meeting both needs the placement to keep fewer buffers (section
2) with the loop closed some other way.

5. The steps written again (r51)
================================

The branch ``area-eco`` (ff064b1, 956cb06) never reached this repository,
so neither version of ``flow/area_recovery.tcl`` is here. The steps were
written again from sections 3 and 4 as ``runs/trials/r51_area_recovery.patch``
(against the flow of 2a8873c, which is 863624d's): both steps in the ECO's
first round, after the round's net signatures are recorded and before
``remove_fillers`` and ``global_route -start_incremental``, so that they
time the round's extraction; the data step with the check of the next
stage's outputs (the second version); three rounds. Two things differ from
section 3. The clock step tries buf_4 first and buf_8 only where buf_4
fails a check. The clock network is traced from the port ``clk`` alone:
``clk_ctrl`` is generated behind a gate on that network.

A trial of the two steps on r51's ``6_cts.odb`` with placement-estimated
parasitics (not the routed extraction that the ECO uses, so only a check
that the steps run and an estimate of their reach) took 219 s at four
threads:

=====================================  =====================  ===========
Step                                   Changed / candidates   Area (um2)
=====================================  =====================  ===========
Leaf clock buffers (599 to buf_4,      618 / 640              -18,890
19 to buf_8); 107 leaves inside the
operand groups left
Data cells (131 cells into SRAM        3,228 / 3,349          -15,981
inputs left out)
=====================================  =====================  ===========

r51 is ``make THREADS=8 signoff`` of the patch applied (commit cdf06ef,
not on the main line), in a clone of 2a8873c whose stages from synthesis
to global route were built first and kept, since the patch changes none
of their inputs (the stamps list the same checksums). Its placement reads
as r48's (-0.146 ns, TNS -7.48 ns, 45.8%), and its ECO starts from r48's
extraction (-0.868 ns, TNS -54.60 ns). From its ``reports/eco.txt``, scan
controls held for setup:

==================  ===========  ==========  =========================================
Round               Setup (ns)   TNS (ns)    Changes
==================  ===========  ==========  =========================================
before              -0.868       -54.60      --
area steps (own     -0.834       -47.55      2,753 of 3,132 data cells down
timing, routed                               (13,365 um2), 603 of 640 leaf clock
extraction)                                  buffers down (18,391 um2)
1                   -0.180       -2.48       3,425 cells new or resized, 6,263 nets
2                   -0.011       -0.02       26 cells, 55 nets
3                   -0.036       -0.06       7 cells, 6 nets
==================  ===========  ==========  =========================================

Judged on the extraction, the area steps lost nothing: round 1 ended at
-0.180 ns where r48's ended at -0.210 ns and r50's at -0.889 ns. The
third round's sizing, judged on its own timing with the old wires, read
0.025 ns worse once extracted, and the ECO keeps the last round, not the
best.

Sign-off in ``make signoff``: SIGNOFF FAIL, 27 passed, failed on slack and
on the record. Setup misses by 0.035786 ns at the slow corner on 2 of
9,886 endpoints (TNS -0.058 ns), from ``u_core.g_in[2]``'s source index
bit 20 through the register file read decode into slot 2's operand
register ``g_register[2].q[40]``, the class that the read select trial
(r44) addresses; hold +0.0287 ns, electrical, LVS, DRC, IR drop,
antennas, routing and gate-level simulation pass. The record fails on the
cell area (940,745 um2 against 973,020) and power (41.27 mW against
45.09 mW), both from the area recovered. Of the project's scripts only the
utilization report fails: 47.82% routed (from 49.04% on r48, 31,563 um2
less) and 45.77% placed, against 46.5% and 43.5%.

r51 is not a release: release 1.4 (r48) passes setup and r51 does not.
The patch stays a trial. Next: keep the best round's database in the ECO
(round 2 read -0.011 ns), and a round whose sizing is limited to the
failing endpoints' paths; the routed bound still needs 34,200 um2 more,
and the placed bound is not touched by any ECO.
