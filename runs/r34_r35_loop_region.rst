==========================================================
r34 and r35: The loop region in the flow, slew at the ECO
==========================================================

1. Setup
========

RTL fbecce5. r34 ran ``make THREADS=8 signoff`` in a clean clone of
3da4c53, which places the forwarding loop in a region during global
placement (``flow/cluster.tcl``, trial r30 in
``runs/r25_r33_closure_trials.rst``). Synthesis, floorplan, scan
replacement and the grid were taken from r24's folder by their content
stamps, since their inputs are unchanged. Its placement equals r30's and
the placement of the CI run of 64f0043 (887,802 um2, -0.118 ns).

r34's sign-off failed the electrical check on slew, and a448d8d added a
slew step to the routed-block ECO. r35 ran ``make THREADS=8 signoff`` in a
clean clone of a448d8d with r34's stages up to global route, taken by their
content stamps. The routing stage took 44 minutes, the ECO 16 of them.

2. Flow figures
===============

The table gives the slow-corner figures of each stage, with placement
parasitics up to the hold stage, the global route's at global route and
the flow's extraction in the ECO, against r24.

=======================  ================  ==================  ==========
Stage                    r24 WNS / TNS     r34, r35 WNS / TNS  Area (um2)
=======================  ================  ==================  ==========
Placement                -0.397 / -28.75   -0.118 / -6.55      887,802
Tree                     -0.564 / -76.59   -0.374 / -27.88     955,908
Hold                     -0.592 / -93.40   -0.585 / -40.96     966,995
Global route             -1.119 / -479.66  -1.079 / -422.92    973,605
Routed, before the ECO   -0.988 / -76.57   -0.899 / -116.77    --
After the ECO (r34)      -0.502 / -44.80   -0.406 / -20.20     975,360
With slew buffers (r35)  --                -0.373 / -20.27     975,425
=======================  ================  ==================  ==========

The hold stage's worst path starts at ``scan_mode``, which the flow leaves
free and sign-off holds at 0. The global route's estimate reads short
nets at about twice their extracted capacitance (section 2 of the trials'
record), so its figures are pessimistic.

3. Slew on r34
==============

Sign-off of r34::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _085931_/B 2.539 ns (at most 2.507),
              _085929_/Y 2.537 ns (at most 2.507)

The xnor2_1 ``_085929_`` sits above the upper SRAM row and drives a
two-pin net to a nand2 in the memory channel, which routes round the
macros. The global-route estimate gave 1.32 ns of slew on that pin, and
the extraction before the ECO already 2.54 ns, so the repair at global
route could not see it. The ECO of a448d8d reads the slew of every signal
net on the extracted block before it changes anything and puts a buf_8
beside the driver of each net over 90% of the limit. On r35
(``reports/eco.txt``)::

   nets given a slew buffer: 3
     _029542_ slew 2.632 ns, 7 loads
     _083523_ slew 2.297 ns, 1 loads
     _084172_ slew 2.540 ns, 1 loads

and the electrical check of r35 passes (19 of 19 items).

4. Sign-off
===========

``make THREADS=8 signoff``, with r24's pending list and recorded figures:

=================  =============================================  ============================================
Check              r34                                            r35
=================  =============================================  ============================================
slack              open: setup -0.40545 ns, 146 of 9,886          open: setup -0.32353 ns, 144 of 9,886
                   endpoints, TNS -15.4 ns                        endpoints, TNS -15.28 ns
electrical         fail: slew, 3 pins                             pass
record             fail: wire length                              fail: setup slack and wire length
verdict            SIGNOFF FAIL, 26 passed                        SIGNOFF FAIL, 27 passed
=================  =============================================  ============================================

The record check compares with r24's figures, and both runs changed them
by more than the check allows. Hold, routing, antennas, the kit's main DRC
decks, LVS, IR drop, the 24 gate-level runs, equivalence, coverage and
mutants pass on both. r35's worst path::

   u_core.u_operand.g_register[3].u_register.q[1]$_DFF_PN0_/Q to
   u_core.u_operand.g_register[1].u_register.q[38]$_DFF_PN0_/D

The failing setup endpoints of r35 by start and end (sign-off's slow SPEF):

=====  ========  ====================================================================
Ends   Worst     Start -> end
=====  ========  ====================================================================
94     -0.324    operand registers -> operand registers (the forwarding loop)
21     -0.305    load aligner byte selects (``u_scratchpad.e3_byte``) -> operand
                 registers
10     -0.098    bundle registers (``u_core.g_in``) -> operand registers
19     -0.080    the rest (aligner bank and SRAM selects, multiply unit
                 accumulators, operand copies to SRAM inputs and
                 ``read_issued``), each -0.005 to -0.080 ns
=====  ========  ====================================================================

Against r24 the loop went from -0.486 to -0.324 ns and from 255 to 94
endpoints, ``read_issued`` from -0.502 to -0.008 ns, the SRAM write enable
from -0.465 ns to passing and the bundle registers from -0.419 to
-0.098 ns. The aligner byte selects (``e3_byte``), which were not among
r24's failing classes, now follow the loop.

5. The loop
===========

``scripts/loop_report.tcl`` on r35 (slow SPEF of the views):

==================================  ===========  ===========
Figure                              r24          r35
==================================  ===========  ===========
Worst loop slack (ns)               -0.486       -0.324
Stages, mean of the 50 worst        29.6         26.6
Cell delay, mean (ns)               6.59         6.13
Wire delay, mean (ns)               0.10         0.11
ALU spread, middle 90% in x (um)    36 to 1,433  715 to 1,361
==================================  ===========  ===========

The four forwarding muxes lie along the region's west edge (x = 693 to
918 um, middle 90%), towards the register file, which the region pushed to
the west edge of the block (x = 63 to 389 um). The operand registers lie
east of them (x = 784 to 1,183 um), so each mux output still travels 200
to 400 um to its register.

6. Project scripts
==================

Run by ``make signoff`` after sign-off, on r35's final database and the
views' SPEF of each corner:

==========================================  ===============  ===============
Figure                                      r24              r35
==========================================  ===============  ===============
Register file read, slow setup              +1.072 ns        +1.599 ns
Forwarding, slow setup                      -0.486 ns, fail  -0.324 ns, fail
Forwarding endpoints failing, slow          272 of 512       123 of 512
Clock skew / insertion, slow (ns)           0.523 / 2.279    0.540 / 2.504
Hold buffers on read or forwarding paths    0 of 567         0 of 758
Utilization, placed (bound 43.5%)           45.81%, fail     45.78%, fail
Utilization, routed (bound 46.5%)           49.00%, fail     49.16%, fail
==========================================  ===============  ===============

The clock figures are within their limits (0.6 and 2.7 ns) but closer to
them than on r24. The hold stage added 191 more buffers than on r24, most
of them along the north port band.

7. Not checked
==============

The kit's extra DRC rules were not run on r34 or r35.
