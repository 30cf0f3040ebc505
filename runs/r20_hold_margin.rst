=========================================
r20: Hold margin of 0.10 ns on r18's tree
=========================================

1. Setup
========

The flow of 5f05f92: r18's flow with hold repaired at a margin of 0.10 ns
instead of 0.06 ns in both modes. ``make THREADS=8 signoff`` in a clean
clone, with every stage up to the clock tree taken from r18's folder, whose
stage stamps match, so placement and tree are r18's.

2. Result
=========

The hold stage inserted 597 buffers (r18: 389) and the shift-mode stage 3.
The table compares the stages that differ from r18.

===============================  ===========  ===========
Figure                           r18          r20
===============================  ===========  ===========
Hold stage, fast hold (ns)       0.060        0.100
Hold stage, slow setup (ns)      -0.592       -0.592
Global route, slow setup (ns)    -1.119       -1.257
Global route, fast hold (ns)     -0.019       -0.007
Sign-off, setup (ns)             -1.026       -0.789
Sign-off, failing setup ends     370          375
Sign-off, hold (ns)              -0.007       -0.012
Sign-off, SRAM pin slew (ns)     0.605        0.658
Sign-off, clock slew, typ (ps)   112          163
===============================  ===========  ===========

Sign-off failed on the same hold path as r18::

   fail hold/func/fast_1p32V_m40C: -0.011793 ns (at least 0),
        u_core.g_mac[1].u_mac.e2_sum1[13]$_DFF_P_/Q_N to
        u_scratchpad.u_dma_queue.entry_address[13]$_DFFE_PP_/SCD;
        2 of 9883 endpoints miss
   fail slew/func/typ_1p20V_25C: 163.35 ps (at most 150),
        u_core.g_e1[2].g_shift_slot.u_register.q[50]$_DFF_PN0_/CLK; 2 of 4687 pins over

The link runs from a register on the multiply unit's gated E2 branch of the
tree straight into a scan data input on an ungated branch. The hold stage
saw it above either margin with placement parasitics, so a larger margin
adds buffers elsewhere and leaves this link as it was. The worst setup class
is still the E3 aligner selects into the operand registers (-0.789 ns, 31
endpoints), followed by the bundle registers (-0.716 ns) and the loop
(-0.541 ns). The 0.24 ns gained on the worst path came from the E3 class
alone, while the failing endpoints (375 against 370) and their total
(72.83 against 75.74 ns) changed little.

3. Decision
===========

The margin is withdrawn (9fc834b), and r18 stays the release run, since r20
adds a clock slew miss and does not fix hold. The hold links need a repair
on routed parasitics or a delay cell placed by script on each scan link
that crosses between a gated and an ungated branch.
