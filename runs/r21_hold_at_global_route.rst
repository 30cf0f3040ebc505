========================================
r21: Hold repaired again at global route
========================================

1. Setup
========

The flow of 0b84989: r18's flow with a hold repair inside the incremental
global routing, after the long-wire repair, on the global route's
parasitics (``repair_timing -hold -hold_margin 0.03 -setup_margin 0.0``).
The scan links that missed hold on r18 read +0.100 ns at the hold stage with
placement parasitics, and the global route of r18 read -0.019 ns of fast
hold once the clock tree was routed. ``make THREADS=8 signoff`` in a clean
clone, with every stage up to the hold stages taken from r18's folder,
whose stage stamps match, so placement, tree and hold repair are r18's.

2. Result
=========

The repair at global route found 60 endpoints with hold violations and
inserted 60 buffers. The stage took about three minutes, as on r18, and
routing ended with no violation and no antenna net.

=================================  ===========  ===========
Figure                             r18          r21
=================================  ===========  ===========
Global route, fast hold (ns)       -0.019       +0.028
Global route, slow setup (ns)      -1.119       -1.119
Sign-off, setup (ns)               -1.026       -0.988
Sign-off, failing setup ends       370          372
Sign-off, hold (ns)                -0.007       -0.007
Sign-off, hold ends, func          3            2
Sign-off, SRAM pin slew (ns)       0.605        pass
Cell area, final (um2)             967,717      968,686
=================================  ===========  ===========

Sign-off still failed on the same link::

   fail hold/func/fast_1p32V_m40C: -0.007276 ns (at least 0),
        u_core.g_mac[1].u_mac.e2_sum1[13]$_DFF_P_/Q_N to
        u_scratchpad.u_dma_queue.entry_address[13]$_DFFE_PP_/SCD;
        2 of 9883 endpoints miss

The global route's estimate did not show this link below the 0.03 ns
margin either, so the extracted clock and data wires are needed to see it.
The SRAM address slew passed on r21 because the routing changed around
the new buffers, not because its cause was removed: the address mux
output is still an a22oi_1 on a long wire.

3. Decision
===========

r21 replaces r18 as the run of release 1.0, since it passes every check that
r18 passed and the electrical check as well. Sign-off of its build with its
own pending list::

   --record    SIGNOFF OPEN vdp (not signed off): 27 passed; open: slack
   --release   SIGNOFF FAIL vdp (not signed off): 29 passed; failed: slack

The hold links are left for a repair on extracted parasitics after routing.
