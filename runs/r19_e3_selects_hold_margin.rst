======================================================================
r19: E3 aligner selects repaired inside placement, hold margin 0.10 ns
======================================================================

1. Setup
========

RTL fbecce5 with the flow of effeee4: r18's flow without the hold on the
E3 aligner selects' output nets during timing-driven placement, and with
hold repaired at a margin of 0.10 ns instead of 0.06 ns. ``make THREADS=8
signoff`` in a clean clone, with synthesis, floorplan, scan replacement and
the grid taken from r18's folder, whose stage stamps match (same inputs).

2. Result
=========

Timing-driven placement ran through without the RSZ-2008 stop that r15 and
r16 met with the loop's region; its first repair inserted 8,005 buffers on
2,267 nets (r18: 7,874 on 2,254).

================  ========  =========  ======
Stage             WNS (ns)  TNS (ns)   Util.
================  ========  =========  ======
Placement         -0.339    -16.40     46.0%
Tree              -0.694    -58.63     48.7%
Hold              -0.593    -58.57     49.2%
================  ========  =========  ======

Placed utilization is 46.03%, over the 46% of the floorplan check
(``scripts/check_floorplan.tcl``), which CI runs. Setup at placement and
the TNS after hold were better than r18's (-0.397 and -93.40 ns).

Global routing stopped::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   Metal2          189705        102542           54.05%             0 /  1 /  2
   Metal3          486970        257573           52.89%             1 /  0 /  4
   Metal5          659390        148316           22.49%             1 /  0 /  4
   Total          1806817        632553           35.01%             2 /  1 / 10
   [ERROR GRT-0116] Global routing finished with congestion.

The ten overflowing edges lie in the memory channel between the SRAM rows
(x 820 to 1,231 um, y 130 to 237 um), among the capture registers' gated
clock nets and repair buffers. r18 routed the same channel with no overflow
after seven extra iterations.

3. Decision
===========

The flow of effeee4 leaves the main line: its placement breaks the floorplan
check's utilization and its global route overflows in the channel. The hold
margin of 0.10 ns, which does not change placement, runs alone on r18's
placement as r20. Repairing the E3 selects stays open: the next attempt has
to keep their buffers out of the memory channel and find the 0.03 points of
placed area.
