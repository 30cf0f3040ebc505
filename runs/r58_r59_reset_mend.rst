==========================================================
r58 and r59: the SRAM reset mend, resynthesized and as ECO
==========================================================

1. The hazard and the mend
==========================

The SRAM requests are clocked into the macros at the end of E1, so the
registers of E1, of the DMA head and of the buffer select reach ``A_MEN``,
``A_WEN``, ``A_ADDR``, ``A_DIN`` and ``A_BM`` through logic alone. Each of
them had an asynchronous clear from the core reset, and the constraints time
that reset only at its release. A fall of ``rst_core_n`` shortly before a
``clk`` edge could therefore clear some of them and not others by the time
the macros sampled their pins, and a macro could write a word that no access
was writing.

In the RTL of 3bf6576 no register that reaches an SRAM pin has an
asynchronous clear. Twenty request registers (the E1 memory flags, both
conflict flags, the deferred slot 3 set, the DMA queue's valid flags,
pointers and part flag, and BANK_MAP) clear at the first edge of a core
reset, and the operand copies and E1 registers of slots 2 and 3 (246
flip-flops) have no reset. Each ``A_MEN`` is gated by the ``rst_core_n`` pin,
a combinational path that the existing one-period maximum delay from the
reset pins bounds. On r58's global-routed block that path takes 1.32 to 1.88 ns
at the slow corner against a bound of 6.46 to 6.89 ns (7.14 ns less the
macro's setup time).

Two tests came with the mend:

- ``make reset-cone`` reads each SRAM pin's fan-in from the elaborated RTL.
  It passes 36 of 36 pin groups on 3bf6576 and fails all 36 on cc35905,
  whose cones hold asynchronous flip-flops such as ``u_core.e1_memory``,
  ``bank_map``, ``u_scratchpad.advance`` and ``e2_set3``.
- ``make reset-race`` simulates a placed or final netlist with its SDF
  delays and drops ``rst_core_n`` at 25 ps steps before the SRAM clock edge
  during a DMA buffer write and a slot 2 and a slot 3 store
  (``tests/reset_race/README.rst``). The results were as follows.

=====================================  ======  ===============  =============
Netlist                                Corner  Points passed    Failed
=====================================  ======  ===============  =============
cc35905 placed (4 threads)             typ     660 of 711       51
cc35905 placed (4 threads)             slow    630 of 711       81
cc35905 final (8 threads), SPEF        slow    628 of 713       85
r58 placed                             typ     711 of 711       0
r58 placed                             slow    711 of 711       0
r58 placed                             fast    711 of 711       0
r58 routed before the ECO, SPEF        slow    711 of 711       0
ca0ee5f placed (section 3)             typ     711 of 711       0
=====================================  ======  ===============  =============

The final netlist of cc35905 comes from release 1.5's flow rebuilt on this
machine at eight threads, whose ECO rounds read as r52's and r55's (-0.177,
-0.042, -0.068 and -0.043 ns, round 2 kept). There the slot 2 store failed
from 3.950 to 5.150 ns and the slot 3 store from 4.675 to 5.450 ns (slow
corner, propagated clock), and both sweeps failed their range check
because the reset's clears were still arriving at 6.0 ns, the sweep's
end. On the earlier placed netlist the slot 2 store wrote ``ffefa5c3`` in place of
``ffffa5c3`` at offsets of 2.075 to 2.325 ns (typical), because one data bit
(``A_DIN[20]``) had cleared before the edge, and ``A_WEN`` moved inside the
macro's setup time at larger offsets. The DMA case did not fail there: on
that placement ``entry_valid[0]`` clears at 1.92 ns and ``bank_map`` at
2.10 ns, so the grant drops before the buffer select changes. The case that
the mend is for needs the other order, which this placement does not have.

2. r58, the mended RTL resynthesized
====================================

r58 is ``make THREADS=8 signoff`` in a clean clone of 3bf6576, on a machine
that rebuilds release 1.5's databases: the RTL of cc35905 at eight threads
gave the same placement (887,748 um2, -0.146 ns, TNS -7.48 ns) and global
route (971,718 um2, -0.898 ns, TNS -326.07 ns) as r52 and r55. The table
compares the stages.

=====================  ========================  ========================
Stage                  r52 / r55 (RTL fbecce5)   r58 (RTL 3bf6576)
=====================  ========================  ========================
Placement              887,748 um2, 45.8%,       890,838 um2, 45.9%,
                       -0.146 ns                 -0.243 ns
Global route           971,718 um2, 49.0%,       975,567 um2, 49.2%,
                       -0.898 ns, TNS -326.1     -1.059 ns, TNS -483.5
ECO, before its steps  -0.868 ns, TNS -54.60     -0.942 ns, TNS -125.23
ECO, round 1           -0.177 ns                 -0.465 ns
ECO, kept round        -0.042 ns (round 2)       -0.447 ns (round 4)
Sign-off setup         +0.0079 ns (r54, r55)     -0.447 ns, 181 endpoints
Routed utilization     47.84%                    48.01%
=====================  ========================  ========================

``signoff run`` read SIGNOFF FAIL (24 passed)::

    FAIL  crossings    3 of 4 items passed
          fail unlisted/func: 6 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_scratchpad.g_sram[5].u_sram.u_macro.A_MEN (clk)
    FAIL  electrical   15 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scratchpad.g_sram[3].u_sram.u_macro/A_DOUT[9] 74.28 fF (at most 64)
    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.44731 ns (at least 0), u_core.u_operand.g_register[0].u_register.q[33]$_DFF_PN0_/Q to u_core.u_operand.g_register[1].u_register.q[53]$_DFF_PN0_/D; 181 of 9892 endpoints miss, by 21.13 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 245 ps (at most 150), u_core.u_regfile.g_entry[3].u_entry.value[25]$_DFF_PN0_/CLK; 10 of 4687 pins over

The record check failed on the same slack and on the wire length (4.92
against 4.75 m). Equivalence, gate-level runs, LVS, DRC and routing passed.
Among the project's scripts, ``regfile-paths`` (forwarding -0.447 ns),
``utilization`` (45.89% placed, 48.01% routed) and ``hold-buffers`` (12
hold buffers that reach no endpoint or no startpoint) failed. The crossing
is now listed in ``signoff/vdp.toml`` with its reason, and the crossings
check on r58's build then reads 5 of 5.

The loss is in global placement. The ALU copies of the operand registers
of slots 0 to 3 span 128, 164, 161 and 276 um east to west in release 1.5's
placement, and 225, 381, 533 and 438 um in r58's. The worst path starts
at ``g_register[0].q[33]``, which drives 0.22 pF to its ALU 212 um away
(0.85 ns from clock to output). Both runs leave global placement the same
way, diverging near iteration 410 and going back to a snapshot at an
overflow of 0.208 or 0.209. A third netlist (the mended RTL with the reset
of the slot 2 and 3 operand and E1 registers given back, made only to
locate the loss and never a candidate) did not diverge, ran to the end and
read -15.392 ns before setup repair, and was stopped. Global placement of
this flow therefore lands in unrelated arrangements for small netlist
changes, and no setting was found that would make the resynthesized
netlist place like release 1.5.

3. The mend as an ECO at placement
==================================

The flow now places the block from the netlist of the RTL before the mend,
which ``flow/layout_base.patch`` restores in a copy of ``rtl/``, and
``flow/reset_mend.tcl`` makes the netlist changes right after global
placement, before the tie cells are shared out, the ports are buffered and
the electrical and setup repair run:

- an ``and2_1`` ahead of each of the 20 request registers, with the
  register's own reset net as second input, and its reset pin tied high
  (the local advance flag is stored inverted, so clearing it sets advance);
- the reset pins of the 246 address and data registers tied high;
- an ``and2_1`` on each ``A_MEN`` with the ``rst_core_n`` pin's net.

The current RTL is synthesized as well (``1_synth.v``), and sign-off's
``equiv`` proves the final netlist against it register by register, and
``rtl`` against the RTL. The trial placement of ca0ee5f from release 1.5's
floorplan went back to the same snapshot (iteration 411, overflow 0.208,
the same wire length) and read 888,775 um2, 45.8% and -0.146 ns (TNS -7.57
ns) against 887,748 um2 and -0.146 ns (TNS -7.48 ns) without the mend.

4. r59
======

r59 is ``make THREADS=8 signoff`` in a clean clone of ca0ee5f, with nothing
taken over. Its placement equals the trial's (888,775 um2, -0.146 ns), and
the later stages read as in the table, beside the rebuild of release 1.5's
flow on the earlier RTL on the same machine.

=====================  ========================  ========================
Stage                  release 1.5 flow, RTL     r59 (ca0ee5f)
                       of cc35905
=====================  ========================  ========================
Placement              887,748 um2, -0.146 ns    888,775 um2, -0.146 ns
Global route           971,718 um2, -0.898 ns,   972,805 um2, -1.230 ns,
                       TNS -326.07               TNS -336.10
ECO, before its steps  -0.868 ns, TNS -54.60     -0.954 ns, TNS -72.01
ECO, round 1           -0.177 ns                 -0.277 ns
ECO, round 2           -0.042 ns                 -0.056 ns
ECO, round 3           -0.068 ns                 -0.051 ns
ECO, round 4           -0.043 ns                 -0.056 ns
Kept                   round 2                   round 3
Sign-off setup         +0.0079 ns (r54, r55)     -0.051 ns, 6 endpoints
=====================  ========================  ========================

``signoff run`` read SIGNOFF FAIL (26 passed)::

    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.051018 ns (at least 0), u_core.u_operand.g_register[2].u_register.q[0]$_DFF_PN0_/Q to u_core.u_operand.g_unit_register[1].u_register.q[22]$_DFF_PN0_/D; 6 of 9892 endpoints miss, by 0.2502 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 197.97 ps (at most 150), u_core.g_e1[3].g_shift_slot.u_register.q[30]$_DFF_PN0_/CLK; 4 of 4687 pins over
    FAIL  record       15 of 17 items passed
          fail excepted_endpoints: 34, recorded as 10 (within 0.02)
          fail timed_endpoints: 24666, recorded as 25192 (within 504)

Equivalence with the synthesized current RTL (``equiv``, 6 of 6) and with
the RTL (``rtl``, 6 of 6) passed, so the placed netlist change gives the
mended function, and so did crossings (5 of 5), electrical (19 of 19),
gate-level runs (24 of 24), routing, antennas, LVS and the main DRC decks.
Hold passes by 0.031 ns, the cell area is 943,400 um2 and the power 41.37
mW (r54: 941,124 um2, 41.25 mW). The record figures that moved are the
mend's own: the 246 reset pins tied high leave the recovery checks (24,666
timed endpoints against 25,192), and the maximum delay from the reset pins
now also covers the six ``A_MEN`` gates and their antenna diodes (34
excepted endpoints against 10). They need ``--record`` once the block
passes.

The six setup endpoints are forwarding loop paths from
``g_register[2].q[0]`` and ``g_register[3].q[32]``, within 0.051 ns. The
global route started 0.33 ns worse than release 1.5's (-1.230 ns, on
``g_unit_register[2].q[47]`` into the slot 2 shifter, against -0.978 ns on
that path), and the ECO's rounds did not make that up. Where the repair
stages between placement and global route parted from release 1.5's on
the changed netlist was not traced. The clock
slew miss is one leaf: the routed-block area step sized
``clkbuf_4_8__f_u_core.g_e1[3].g_shift_slot.u_register.gated_clk`` down
to ``buf_4``, and its net reaches from x = 1,280 um to a flip-flop at
x = 670 um (0.161 pF of wire), which gives 198 ps of slew at the typical
corner. The step checks the flip-flops' setup and hold, not the leaf's
slew. Neither miss was mended in this session.

Among the project's scripts on r59, the reset sweep on the final netlist
with its slow-corner extraction and propagated clock passed 711 of 711
points (115 with the enable inside a macro window), the scan shift 8 of 8
chains, the four-state check 21 of 21, the random-start bench 24 of 24 and
the hold buffer report (none of 719 on a read or forwarding path). The
register file report failed on the forwarding setup (-0.051 ns, 6
endpoints, read +1.684 ns), and the utilization report on 45.81% placed and
47.92% routed. The clock tree reads 0.531 ns of skew, 2.447 ns of
insertion and 0.117 ns of operand group spread at the slow corner.

5. Trial on r59's routed block
==============================

``runs/trials/r59_final_fix.tcl`` ran on a copy of r59's repository folder
and build. It set the down-sized leaf back to ``buf_16`` and sized setup
paths to a 0.06 ns margin on a fresh extraction, sizing alone (16 cells new
or resized, the six macros among them only as unlocked instances), then
routed incrementally with no violation left, and ``make THREADS=8
signoff`` carried on from the new ``8_skew``. The sizing read +0.060 ns on
the extraction before routing. Sign-off then read the clocks check 16 of
16 and setup -0.059 ns on six endpoints:

=======  ============================================  ==========  ==========
Start    End                                           r59 (ns)    Trial (ns)
=======  ============================================  ==========  ==========
reg3.32  ``g_unit_register[3].q[62]``                  -0.0489     -0.0592
reg2.0   ``g_unit_register[1].q[22]``                  -0.0510     -0.0346
reg2.0   ``g_register[1].q[22]``                       -0.0421     -0.0257
reg2.0   ``g_unit_register[3].q[22]``                  -0.0484     -0.0243
=======  ============================================  ==========  ==========

(reg3.32 is ``g_register[3].q[32]``, reg2.0 ``g_register[2].q[0]``.) The
leaf fix holds, but sizing judged before the incremental route loses its
gain on the rerouted nets, as r57's trial did. Equivalence, crossings,
electrical and gate-level runs passed again; the trial is not part of the
flow.

6. Not run
==========

- The reset sweep of the earlier RTL's final netlist stops at 6.0 ns, before
  its clears have settled, so offsets beyond were not simulated.
- The kit's extra DRC decks were not run on r58's or r59's GDS.
- No view of r58 or r59 was read back, and no layout picture was drawn.
