=====================================================
r07: Shifter decode in RD, CI placement at 8 threads
=====================================================

1. Setup
========

Commit ec35423 (shifter control word registered in RD, flattened pack
rounding) run by ``.ci/run`` in a fresh clone with an empty home folder and
8 threads. Every CI step passed.

::

   ci: make bench
   ci: make xcheck
   ci: make ci-flow
   ci: make early
   ci: make scan-shift
   ci: 5 passed, 0 failed
   real    19m59.365s

2. Result
=========

Synthesis gave 90,943 cells, 45,090 of them ``sg13g2_buf_1``, and the
floorplan step counts 43,724 cells without synthesis buffers (644,930 um2)
with 4,431 flip-flops. The bench passed every run with 100% line and branch
coverage and every drawn mutant caught (30 of 30 and 20 of 20). The floorplan
check passed with chains of 553 and 554 flip-flops, and the scan shift
simulation passed on all eight chains.

::

   cells        57427
   cell area    831837 um2
   utilization  45.0 %
   slow         setup -0.651 ns, hold 0.030 ns, setup tns -13.78 ns
   fast         setup 2.687 ns, hold -0.019 ns, setup tns 0.00 ns

The worst path is the forwarding loop of slot 3 again, starting at the
operand B bit that also carries the shift amount south to the shifter.

3. Before and after
===================

The table compares r06 (same flow, r04's RTL, 8 threads) with r07.

=====================  ===========  ===========
Figure                 r06          r07
=====================  ===========  ===========
WNS, slow (ns)         -0.836       -0.651
TNS, slow (ns)         -17.6        -13.8
Cells                  58,540       57,427
Cell area (um2)        840,945      831,837
=====================  ===========  ===========
