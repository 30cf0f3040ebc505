=====================================================================
r55 and r56: Release 1.5 rebuilt, repair buffers taken out at placement
=====================================================================

r55 rebuilds release 1.5 from a clean checkout. r56 takes out, at
placement and again in the routed-block ECO, the repair buffers whose
slack covers the load that their driver takes over, for the 34,600 um2
that the routed utilization bound still needs (``runs/r52_r54_area.rst``).

1. r55: release 1.5 from a clean checkout
=========================================

r55 is ``make THREADS=8 signoff`` in a clean clone of 16ddf03, the commit
of release 1.5's notes, with nothing taken over from another build.

Every database from the floorplan to the global route (``2_floorplan``,
``3_scan``, ``4_pdn``, ``5_place``, ``6_tree``, ``6_cts``, ``7_groute``)
equals r52's byte for byte. The synthesized netlist differs from r52's in
its source attributes alone, which carry the clone's folder name (19,024
lines of ``(* src = ... *)``).

The ECO read as r52's round by round (-0.177, -0.042, -0.068 and
-0.043 ns, round 2 kept), and the routed, skew and final databases and the
final netlist equal r54's byte for byte. The GDS differs from r54's in the
date fields of its library and structure headers alone (1,696 bytes; the
two files are of the same size and hash the same with those fields left
out).

Its ``signoff run`` read SIGNOFF PASS with 29 passed, the record among
them (the record was taken from r54). Of the project's scripts in ``make
signoff`` only the utilization report failed, at r54's figures (47.84%
routed against 46.5%, 45.77% placed against 43.5%), so ``make signoff``
ended with that error. The clock tree report (skew 0.536 ns, insertion
2.513 ns), the register file paths, the hold buffer report, the scan shift
of the final netlist and the random-start bench passed as on r54. Release
1.5 therefore rebuilds exactly from its commit at eight threads.

``signoff run signoff/vdp.toml --release -j 8`` on r55's build, with an
output folder of its own, then read SIGNOFF PASS (29 passed, the record
among them; the lock is not applicable outside the project's folder).

2. Why placement leaves buffers with slack
==========================================

Timing-driven global placement rebuffers every driver of the block in its
kept iteration (``[INFO GPL-0100] Timing-driven iteration 1/2``, 16,713
buffers inserted and 6,873 removed on r52). For each driver the resizer
first finds the buffer tree with the best slack and then recovers area on
it, down to a target slack. The target gives away a quarter of the
projected slack and 1% of the path delay, so a net with 2 ns of slack
keeps the buffers that hold 1.5 ns of it. OpenROAD fixes both factors in
its source (``Rebuffer::fullyRebuffer``), with no option. On r54's final
database the buffers named by that step (``place*``) are 13,884 cells of
131,297 um2, of which 10,121 are buf_1 (73,454 um2).

3. The buffer step
==================

``area_choose_buffers`` in ``flow/area_recovery.tcl`` reads every repair
buffer (names from placement's and the tree stage's repair) and takes it
out when:

- the setup slack through it and at its driver, scan controls held, is at
  least 0.15 ns plus 1.5 times 9.1 ns/pF over the driver's drive strength
  times the load that the driver takes over. 9.1 ns/pF is the slow
  corner's delay per load of a drive-1 output (a21oi_1 and nor2_1 from
  the kit's slow library, buf_1 and nand2_1 read 4.4), and the factor 1.5
  covers the slower edge at the next stage;
- its hold slack, controls free, is 0.10 ns or more;
- the merged net has at most eight loads and at most half the driver's
  capacitance limit;
- neither of its nets loses another buffer, and neither is an SRAM or
  port net.

At placement (``flow/place.tcl``) the step runs after the electrical
repair that follows global placement, on the placement estimate, and the
electrical repair runs again before setup repair. In the ECO it runs in
the first round after the data and clock steps, on the extraction, and
the buffers go once incremental routing has begun, as r53 planned. r56
also adds r53's second pass of the data step.

The first attempt of r56 passed ``get_cells`` objects to
``remove_buffers``, as r53's patch did. That removed the 2,642 chosen
buffers, but the tool logged ``[INFO RSZ-0026] Removed 26362 buffers.``
``remove_buffers`` looks its arguments up by name, and with no cell found
it strips every buffer of the block, as the placement script's rebuffer
chain step already notes. The step now passes names, checks that each is
found and counts the block's buffers before and after; a test on r52's
placed database removed three named buffers and stopped with an error on
a name that does not exist. The first attempt was stopped in the tree
stage and r56 started again with the check (7bfe9ed); its placement log
again reads 26,362 in the tool's message while the count read 2,642.

4. r56
======

r56 is ``make THREADS=8 signoff`` in a clone of 7bfe9ed (branch
``area-place``; 9f11434 is kept as ``runs/trials/r56_place_buffer_step.patch``
against 16ddf03), with r52's stages up to ``4_pdn`` taken over (same
checksums in the stamps), so that it ran placement and everything after
it. At placement 7,943 of the 15,019 repair buffers had the slack they
need, and 2,642 (21,212 um2) passed the load, hold and one-per-net rules:
2,532 from the placement rebuffering, 77 fanout and 33 wire buffers, with
3.5 merged loads and 0.046 pF on the merged net on average.

The table compares the stage reports of r52 (release 1.5's stages) and
r56, slow corner, scan controls held for setup.

======================  ======================  ======================
Stage                   r52                     r56
======================  ======================  ======================
Placement               887,748 um2, 45.8%,     867,526 um2, 45.0%,
                        -0.146 ns, TNS -7.48    -0.121 ns, TNS -4.87
Tree and hold repair    965,255 um2, 48.8%,     945,714 um2, 48.0%,
                        -0.135 ns, TNS -2.24    -0.172 ns, TNS -4.26
Global route            971,718 um2, 49.0%,     952,772 um2, 48.3%,
                        -0.898 ns, TNS -326.1   -0.989 ns, TNS -355.9
ECO, before its steps    -0.868 ns, TNS -54.60   -0.811 ns, TNS -36.30
ECO, after the area      -0.834 ns, TNS -47.55   -0.811 ns, TNS -31.82
steps
ECO, round 1             -0.177 ns, TNS -1.59    -0.152 ns, TNS -1.55
Routed, round 1          --                      923,697 um2, 47.16%
Final (r52 kept round 2) 941,170 um2, 47.84%     --
======================  ======================  ======================

The ECO's own figures are on the extraction of each round. The area steps
took 12,412 um2 of data cells and 18,102 um2 of leaf clock buffers, as on
r52. Round 1's database (``8_route_round_1``) reads 47.16% routed in
``scripts/utilization.tcl``, 17,500 um2 under r52's final block and still
17,160 um2 over the routed bound. Setup after round 1 (-0.152 ns) is
0.025 ns better than r52's.

The first attempt of the route stage (commit 7bfe9ed) ran r53's second
data pass (788 cells, 3,264 um2) and the ECO's buffer step (520 of 12,560
buffers chosen, 4,066 um2) in the flow's own routing session, and stopped
at the first round's incremental route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

r51 and r52 ran the first data pass and the clock step before the same
command in the same session without it, so the second pass, which sizes
cells that the first already changed, is the likely trigger; it was not
isolated. Commit 9f11434 takes the ECO back to main's (first data pass and
clock step only) and keeps the placement step, and the route stage was run
again from r56's ``7_groute``. Beside it, the ECO of 9f11434 in a session
of its own on the first attempt's ``8_route_before_eco``
(``runs/trials/r56_eco_new_session.tcl``) passed the incremental route
but stopped in its detailed routing:

    [ERROR DRT-0206] checkConnectivity error.

The rerun's second ECO round then stopped in its incremental detailed
routing::

    [ERROR DRT-0352] Input route guides are congested.

The round's guides were not read, and no round after the first, no skew
stage, final database or sign-off was run, so the placement step is not
yet judged at sign-off. A next run must find where round 2's guides
congest (round 1 changed the same order of cells as r52's, whose round 2
routed) before the step can be judged.
The placed block (45.0%) stays over its bound of 43.5%, and the routed
block after round 1 over 46.5%, so the step alone does not close
utilization.
