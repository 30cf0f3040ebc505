=====================================
r23: Operand register clock lag
=====================================

1. Setup
========

r22's flow (2575eae) with one buf_4 on the clock input of each of the
eight operand register clock gates, inserted after the tree is built and
before the tree stage's repair (commit d508d25 on a side branch, not in the
main line). Stages up to placement were r21's, copied with their stamps;
the tree stage and everything after it ran again in a clean clone at 8
threads.

2. Reason
=========

On r21 the worst setup classes ended at the operand registers: the E3
aligner selects (-0.988 ns) and the bundle registers (-0.668 ns), whose
clocks arrived up to 0.26 ns after the operand registers' at the slow
corner. A common lag of the operand registers leaves the forwarding loop,
which starts and ends at them, as it is. A what-if on r21's final database
with sign-off's parasitics, shifting the capture or launch times of the
operand registers, gave:

======  ===================  ======================
Lag     Worst setup (ns)     Fast hold misses added
======  ===================  ======================
0       -0.988               0
0.10    -0.888               3 (scan links)
0.15    -0.838               10 (scan links)
0.20    -0.788               42 (scan links)
0.25    -0.768               51
======  ===================  ======================

with the paths that the operand registers launch into other registers as
the limit from 0.25 ns on (``read_issued``, -0.518 ns on r21). A lag to a
target in whole buffers gave the gates one or two buffers (0.15 or
0.27 ns), so each gate gets exactly one.

3. Result
=========

The lags measured 0.134 to 0.157 ns at the tree stage (placement
parasitics).

=================================  ===========  ===========
Figure                             r22          r23
=================================  ===========  ===========
Tree stage, slow setup (ns)        -0.564       -0.575
Tree stage, slow TNS (ns)          -76.59       -82.14
ECO, setup before (ns)             -0.988       -0.687
ECO, setup after (ns)              -0.502       -0.624
Sign-off, setup (ns)               -0.502       -0.623
Sign-off, failing setup ends       286          281
Sign-off, setup TNS (ns)           -44.85       -43.33
=================================  ===========  ===========

The failing setup endpoints of r23 at sign-off (slow SPEF):

=====  ========  ====================================================================
Ends   Worst     Start -> end
=====  ========  ====================================================================
1      -0.623    operand register copy (unit) -> scratchpad ``read_issued``
1      -0.564    operand register copy (unit) -> SRAM write enable
12     -0.552    E3 aligner selects -> operand registers
239    -0.462    operand registers -> operand registers (the forwarding loop)
20     -0.406    bundle registers -> operand registers
8      -0.374    smaller classes
=====  ========  ====================================================================

4. Decision
===========

The lag helped before the ECO (-0.988 to -0.687 ns), but the ECO on r22
already removed most of what it targets, and the paths that the operand
registers launch lost the lag: ``read_issued`` and the SRAM write enable
became the worst endpoints. The lag is not taken into the main line. r23's
routed database carries the same minimum-area fault as r22's (section 5 of
r22_route_eco.rst); its routing check failed the same way, and the kit's
main decks read two Metal2 spacing markers. Hold passed (fast +0.027 ns).
