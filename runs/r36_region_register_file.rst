=============================================
r36: The loop region with the register file
=============================================

1. Setup
========

On r35 each forwarding mux lies at the region's west edge, towards the
register file at the west edge of the block, 200 to 400 um from its operand
register (``runs/r34_r35_loop_region.rst``, section 5). The specification
plans the register file inside the cluster. r36 added the 512 register file
entry registers to the region of ``flow/cluster.tcl`` at the same 30%
(``runs/trials/r36_region_register_file.patch``) and ran ``make THREADS=8
place`` in a clone of 5d895f8 with r35's stages up to the grid, taken by
their content stamps.

2. Result
=========

The region held 8,507 cells (141,233 um2) in 767 by 612 um. It converged
at iteration 426, already at 7.1 m of wire length against about 4.0 m for
r30 at the same point::

   [INFO GPL-1016] Region 'forwarding_cluster' placement finished at iteration 426
   [INFO GPL-1002] Placed Cell Area            197343.4875
   [INFO GPL-1004] Minimum Feasible Density        0.5300 (cell_area / free_area)

The rest of the block then stayed between 0.23 and 0.27 overflow for more
than 4,000 iterations while its wire length grew to 28 m (iteration 4,990),
and the run was stopped in global placement. Like the loop region at 40%
(r27), this region did not converge with the block around it. Of the
regions tried, only the loop's 108,700 um2 at 30% (r30, r34, r35) has.

3. Not checked
==============

Whether a larger region for the register file, or a second region of its
own beside the loop's, converges was not tried.
