=====================================================
r11: First routed pass and first whole sign-off
=====================================================

1. Setup
========

The netlist of r08 (RTL ec35423) on the outline fixed at RTL freeze, 2,064 um
by 1,290 um, with the flow of commit b37c3ef (plus the removal of
detailed_route's retired layer options and the GDS step's allowance for the
SRAM's empty cells, both committed with this record): equal gaps, 200 um clock trunk,
hold repair with both corners loaded, Metal3 and Metal5 adjustments of 0.35
and 0.10, SRAM antenna diodes and long-wire repair at global route. 8
threads. Detailed routing, fill and GDS followed, then the whole
``signoff run signoff/vdp.toml`` and the project's own scripts.

2. Flow figures
===============

The table gives the figures of each stage at the slow corner, with the
flow's own parasitic estimates up to global route.

================  ========  =========  ===========  =============  =========
Stage             WNS (ns)  TNS (ns)   Cells        Area (um2)     Util.
================  ========  =========  ===========  =============  =========
Placement         -0.145    -1.69      57,352       832,612        43.6%
Tree              -0.227    -2.50      58,792       892,688        46.0%
Hold              -0.270    -7.55      59,411       902,796        46.4%
Global route      -0.905    -133.15    60,210       907,289        46.5%
================  ========  =========  ===========  =============  =========

Global routing ended with no overflow. Setup repair with routed parasitics
inside incremental routing stopped with the tool's error:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (52, 77) usage=65535 limit=2800

so the stage kept only the long-wire repair (54 buffers in 34 nets). The
first attempt to add the static drop analysis to the stage stopped the run
without a message after ``PSM-0040``, and the analysis was dropped, since
sign-off measures the drop. Detailed routing took 32 minutes and ended with
0 violations and 4,188 mm of wire. check_antennas then found 11 nets over
the ratio. The GDS stream first failed on four empty edge and corner cells
that the kit's SRAM GDS itself holds; they are now allowed by name.

3. Sign-off
===========

The whole run passed lock, design, bench, coverage, size, crossings, equiv,
rtl, placement, parasitics, corners, grid, clocks, constrained, exceptions,
macros, sdc, routing, mutants, power and ir. It failed the following.

::

   FAIL  structure    fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.1754 ns, u_scratchpad.g_capture[1].word[31]
                        to u_core.u_operand.g_register[3].u_register.q[47]; 471 of 9370 endpoints miss,
                        by 134.3 ns in all
                      fail hold/func/fast_1p32V_m40C: -0.0279 ns, u_scratchpad.e2_row_first3[7]
                        to u_scratchpad.g_sram[1].u_sram.u_macro/A_ADDR[7]; 2 endpoints
                      fail removal/shift and hold/shift: -0.011 to -0.065 ns, rst_core_n and rst_ctrl_n
                        into their synchronizers
   FAIL  electrical   slew 0.635 ns at SRAM A_BM pins (limit 0.595), capacitance 96 fF at SRAM
                      A_DOUT pins (limit 64), fanout 16 at the roots of the operand register trees
   FAIL  antenna      11 nets, ratio up to 256.7 against 200
   FAIL  gatesim      every run, from random starts
   ERROR drc          error run: klayout had not finished after 180 minutes (patience = 3
                      triples every time-out); see .../drc/extra4.log
   ERROR record       runs/signoff.csv has no row for vdp

The run took 3 hours 13 minutes, most of it in DRC. Every deck that
finished reported no violation (front end, back end, wells and four of the
six extra rule decks). Two single-core decks in flat mode were stopped at
the time-out: one of 179 extra rules and the latch-up rules LU.c and LU.c1.
Density was not checked. The configuration now sets a patience of 8, and
runs/signoff.csv was then recorded from r12.

The flow's estimates had missed the setup failures. Timed with the same
extraction as sign-off, the same database lists the failing endpoints by
their start and end register groups; the worst groups all end at the
operand registers.

::

   -1.175   19  u_scratchpad.g_capture[*].word[*]  -> u_core.u_operand.g_register[*]
   -0.991  133  u_core.g_in[*].u_register.q[*]     -> u_core.u_operand.g_register[*]
   -0.816   17  u_scratchpad.e3_sram5[*]           -> u_core.u_operand.g_register[*]
   -0.795   24  u_core.u_operand.g_register[*]     -> u_core.g_shift[*].u_shifter.e2_result[*]
   -0.789   52  u_core.u_operand.g_register[*]     -> u_core.u_operand.g_register[*]

The worst path, from sign-off's report, carries four long nets on minimum
cells (clock lines left out):

::

   Fanout  Cap (fF)  Slew    Delay   Time    Description
     4     149.80    0.774   0.889   2.944   u_scratchpad.g_capture[1].word[31]/Q (sg13g2_sdfrbpq_1)
     2      87.36    0.851   0.725   4.323   _093899_/Y (sg13g2_o21ai_1)
     5      81.85    0.433   0.584   6.021   _094521_/X (sg13g2_mux2_1)
     1      95.59    1.302   1.152   7.963   _118772_/Y (sg13g2_nand3_1)
                                     9.698   u_core.u_operand.g_register[3].u_register.q[47]/D
                                    -1.175   slack (VIOLATED)

One path from the bundle register to an operand register read +0.138 ns with
the placement estimate and -0.991 ns with the extracted parasitics, on the
same database. Its net capacitances rose by 30 to 55%. Over 2,417 sampled
nets, the extracted wire capacitance at the slow corner (nominal times 1.12)
was 1.18 times the placement estimate, 1.20 times on nets over 50 fF.

The gate-level runs failed at the first check after reset: the testbench's
own state variables (the last seen response values) were left
uninitialized, and sign-off fills such variables at random. With them
initialized, four cases then failed on DMA reads of SRAM words that nothing
had written, whose contents the model took as 0. The case generator now
skips such words in the closing memory dump. The forward case still fails
from every random start (see section 5).

4. Own scripts
==============

scripts/clock_tree_report.tcl and scripts/regfile_paths.tcl read the routed
database with the parasitics extracted for the ECO trial (nominal rules,
capacitance times 1.12 and 0.88).

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.424 ns         0.178 ns
Insertion delay                             2.219 ns         0.929 ns
Register file read, setup / hold            +0.906 / +1.692  +4.789 / +0.566
Forwarding, setup / hold                    -1.175 / +1.374  +4.034 / +0.470
==========================================  ===============  ===============

5. Fixes and open points
========================

The next run (r12) takes these changes: repair sees signal wires 25%
heavier and keeps 0.2 ns of setup margin at placement and after the tree,
with 20% slew and capacitance margins; clock buffers with more than eight
loads get one more level; hold is repaired at a 0.06 ns margin and again
in shift mode; detailed routing repairs antennas in up to three rounds. The
structure check lists the two unused address bits with their reason.

An ECO of the routed database (flow/eco.tcl) was tried twice. A trial on
the global route database, with the fill cells removed after the parasitics
were estimated, stopped with ``EST-0104`` (inconsistent parasitics state).
On the routed database, with the fill removed first and extracted
parasitics read, setup repair inside incremental routing stopped with
``RSZ-0074`` (failed to build a tree from global routes). The ECO is
therefore not part of the main line.

The forward case's gate-level failure is not explained. Its closing dump
reads a word whose lower half the model gives as 0 and the netlist as an
unknown value. The case allows shadow reads, whose results may come from
pipeline registers that nothing has written since power-up. The RTL bench
fails the same way when Verilator starts from random values
(``+verilator+rand+reset+2``), so the cause lies in the RTL or the model,
not in the netlist; it has not been traced further.
