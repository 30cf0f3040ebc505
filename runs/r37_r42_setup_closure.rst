=====================================================================
r37 to r42: Operand clock arrivals, forwarding copies and the ECO
=====================================================================

1. The loop on release 1.2
==========================

r37 ran ``make THREADS=8 signoff`` in a clean clone of 5873a7e, the
release 1.2 commit. It rebuilt r35 exactly: placement 887,802 um2 at
-0.118 ns, -0.899 ns on the routed block before the ECO, -0.373 ns in the
ECO's own extraction after it, and -0.32353 ns at sign-off, with the same
failing classes. ``scripts/slot_matrix.tcl`` (``make slot-matrix``) reads
the final database with the flow's slow SPEF and gives each operand
register group's clock arrival, the worst slack between every pair of
groups and the worst loop, aligner and bundle paths with their clock paths
expanded. runs/r37_slot_matrix.txt holds its report on r37.

The worst slack from each slot's ALU copy (rows) to each group's D pins
(columns), in ns, with the groups' mean clock arrivals:

==========  ======  ======  ======  ======  ======  ======  ======  ======
From        alu0    unit0   alu1    unit1   alu2    unit2   alu3    unit3
==========  ======  ======  ======  ======  ======  ======  ======  ======
alu0        0.115   0.085   0.088   0.083   0.060   0.063   0.280   0.154
alu1        -0.061  -0.049  0.027   -0.036  0.043   0.055   0.158   0.040
alu2        -0.115  -0.109  -0.183  -0.144  0.111   0.072   0.129   -0.008
alu3        -0.323  -0.319  -0.324  -0.281  -0.192  -0.179  0.029   -0.137
Arrival     2.120   2.127   2.126   2.164   2.383   2.404   2.494   2.360
==========  ======  ======  ======  ======  ======  ======  ======  ======

Every path within a slot passes, and every failing pair runs from a later
clocked slot to an earlier one. The launch and capture clocks of the worst
path part at ``clkbuf_1_1_1_clk``, so its reconvergence credit is
0.071 ns. Around a cycle of slots the arrivals cancel: the worst cycle,
slot 1 to slot 3 and back, sums to -0.165 ns, so arrivals alone could at
best bring every pair to about -0.083 ns.

The worst aligner path (-0.305 ns) and the worst bundle path (-0.098 ns)
are the ECO's result. Before the ECO, in its extraction, the aligner class
was -0.899 ns on 154 endpoints and the IN register class -0.725 ns on 116,
against +0.04 and -0.014 ns at global route with placement parasitics. On
the aligner path the select flop ``e3_byte[3]`` (sdfrbp_1) drove
0.183 pF after routing against 0.095 pF estimated, 1.110 ns against
0.728 ns, into a tree of buf_2 and buf_1 cells. On the bundle path a
nor2_1 of the register file's read decode drove 0.208 pF against 0.101 pF,
2.072 ns against 1.076 ns. Both nets run from the memory channel or the
register file into the loop region.

With the new group spread check, ``scripts/clock_tree_report.tcl`` on
r37's final database (runs/r37_tree_slow.txt)::

   operand groups, mean arrival (ns): alu0 2.120, unit0 2.127, alu1 2.126, unit1 2.164, alu2 2.383, unit2 2.404, alu3 2.494, unit3 2.360
   group spread 0.375 ns (limit 0.200)
   FAIL: operand group spread 0.375 ns over 0.200 ns

2. Clock arrivals of the operand groups
=======================================

``flow/operand_clock.tcl`` takes the eight operand clock gates off their
branches after the tree is built and hangs them from one chain of buf_16
cells that starts at the last tree buffer they shared. Each trial was
built on r37's placement and judged at the tree stage with placement
parasitics, the flow's own report first.

=====  ===============================================  =================  ====================
Run    Chain and offsets                                Tree WNS / TNS     Worst loop, credit
=====  ===============================================  =================  ====================
r37    tree builder's own                               -0.374 / -27.88    -0.369, 0.084 ns
r38    one root, one buf_16 for slots 2 and 3 (0.14)    -0.198 / -3.64     -0.190, 0.149 ns
r40    chain +0.135 ns, one buffer a slot, buf_4 for    -0.161 / -1.78     -0.156, 0.164 ns
       slot 2 (0.05)
=====  ===============================================  =================  ====================

On r38's matrix slots 2 and 3 launched the failing paths, and the best
offsets were 0.05 to 0.09 ns for slot 2 and up to 0.03 ns for slot 3. r40
builds those with a buf_4 in front of slot 2's gates and buf_16 elsewhere,
and lengthens the chain until slot 0's gates are clocked 0.10 ns after the
tree clocked them (0.135 ns in whole buffers), so that the paths into the
operand registers from the IN and E1 registers keep their slack. Its
group spread at the tree stage is 0.093 ns.

A third layout gave each gate its own buffer and chose the buffer from a
ladder of sizes to meet an offset for each group. At one gate of load the
sizes do not order by delay (buf_1 read 0.007 ns later than buf_16, buf_4
0.03 ns), so the offsets could not be met and it was not run further.

At global route, with placement parasitics in a session that holds the
scan controls at 0 as sign-off does, r40 had -0.267 ns and 51 failing
endpoints against r37's -0.383 ns and 237. Its loop class was -0.163 ns,
and its worst path ran from the units' copy of slot 2 to an SRAM bit mask
(-0.267 ns, -0.205 ns on r37), a path that the later clock of slot 2 costs.

3. Copies of the final forwarding gate and of the selects
=========================================================

r39 added two changes to r38's flow: a clone of each operand bit's final
forwarding gate for the units' copy, made in the netlist before global
placement (runs/trials/r39_split_copies.patch), since synthesis merges a
second gate written in the RTL; and per-lane copies of the E3 aligner
selects with two copies of the source indices for the forwarding compares
(runs/trials/r39_select_copies.patch).

=========================  ================  ================
Figure                     r37               r39
=========================  ================  ================
Placement WNS / TNS        -0.118 / -6.55    -0.210 / -9.45
Placed cell area (um2)     887,802           912,765
Placed utilization         45.8%             46.7%
Tree WNS / TNS             -0.374 / -27.88   -0.295 / -8.07
=========================  ================  ================

The clones drive the long wire to the units' copies with the final gate's
own single size, and the units' copy of slot 1 read -0.288 ns at the tree
stage where its ALU copy read -0.202 ns. Buffers took 17,900 um2 more
and flip-flops 8,300 um2, over the floorplan check's 46%. The split of
the final gate was not taken. The select copies went on alone in r42
(section 5).

4. The inverted leg, sizing and buffering in the ECO
====================================================

On r40's tree stage the worst loop path runs from slot 3's ALU through a
buf_8 and the inv_8 of the inverted E1 leg. The same bit through its true
leg reads -0.066 ns against -0.156 ns through the inverter, and that is the
only one of the 34 failing loop paths that runs through an inverted leg.
An ALU output of both polarities would save the inverter on that bit;
synthesis maps a complement written in the RTL back to an inverter (ABC's
``&dch`` merges equivalent nodes of either polarity), so it would need the
same netlist surgery as the final gate's clone. An inversion at the ALU
input puts an XOR in front of the adder on every loop path, where the
pre-inverted B of 07e40ce took it out. Neither is done in this release.

The kit has a221oi, o21ai, nand3 and nand4 in one size only, which is why
the ECO left the a221oi_1 of r35's worst path at size 1; the ECO's
sequence is sizing and pin swapping, and on r37 it resized 232 cells. A
trial with the buffering move added to the ECO (``-sequence
"sizeup,swap,buffer" -max_buffer_percent 1``, in a new session from r37's
routed database at four threads) stopped in the repair::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _091492_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place31018/X'
                    and net 'net31018' at grid (1278000, 730800): found route to 2 pins, expected 4

The ALU-copy flip-flops (sdfrbpq_1) drive a buf_8 each at about 0.13 pF;
their clock to output was 0.386 ns on r40's worst path. A what-if on r41's
final database with its slow SPEF, in a session that saves nothing,
replaced the 243 ALU-copy flops still at sdfrbpq_1 by sdfrbpq_2 (the wires
unchanged, so without legalization or routing)::

   WHATIF before: loop -0.078  block -0.260  tns -3.34
   WHATIF swapped 243 ALU-copy flops to sdfrbpq_2 (13 already other)
   WHATIF after: loop -0.073  block -0.260  tns -3.26

The 5 ps it gains on the loop do not pay for 243 larger flops, and they
were not resized in the flow.

5. Select copies on their own
=============================

r42 ran ``make THREADS=8 signoff`` in a clean clone of 42d859e, r40's flow
with the per-lane copies of the E3 aligner selects and the two copies of
the source indices for the forwarding compares (the RTL half of r39). Its
placement was far from r37's on the same flow, and it was stopped there:

=========================  ================  ================
Figure                     r37 (r41)         r42
=========================  ================  ================
Placement WNS / TNS        -0.118 / -6.55    -0.836 / -96.53
Placed cell area (um2)     887,802           895,504
Placed utilization         45.8%             46.1%
Worst placed path          loop, slot 3      aligner copy ``e3_bank[14]``
=========================  ================  ================

The aligner copies, which pass at placement on r37 and fail only after
routing, became the worst placed paths, and the loop itself fell to
-0.818 ns. The 64 copies of the E3 selects are held out of the
timing-driven repair inside global placement with the rest of
``u_scratchpad.e3_*`` (RSZ-2008 on r15 and r16), which was not changed for
the copies. The placed utilization is over the floorplan check's 46%. The
select copies were not taken.

6. r41: the operand clock chain in the flow
===========================================

r41 ran ``make THREADS=8 signoff`` in a clean clone of b67bea6, which
adds r40's operand clock chain (``flow/operand_clock.tcl``) to the tree
stage of 5873a7e, on RTL fbecce5. Every stage up to placement equals
r37's. The routing stage took 1 h 40 min on a machine shared with r42 and
the ECO trials, the ECO 31 minutes of it.

The table gives the slow-corner figures of each stage, from the flow's own
reports (placement parasitics up to the hold stage, the global route's at
global route, the flow's extraction in the ECO).

=======================  ==================  ==================  ==========
Stage                    r37 WNS / TNS       r41 WNS / TNS       r41 area
=======================  ==================  ==================  ==========
Placement                -0.118 / -6.55      -0.118 / -6.55      887,802
Tree                     -0.374 / -27.88     -0.161 / -1.78      954,873
Hold                     -0.585 / -40.96     -0.572 / -8.99      965,912
Global route             -1.079 / -422.92    -0.886 / -404.94    972,484
Routed, before the ECO   -0.899 / -116.77    -0.812 / -72.44     --
After the ECO            -0.373 / -20.27     -0.294 / -8.37      --
Sign-off, slow setup     -0.324, 144 ends    -0.260, 52 ends     --
=======================  ==================  ==================  ==========

The hold and global-route figures are led by ``scan_mode`` paths that
sign-off holds at 0. With the scan controls held and the ECO's extraction,
the failing endpoints of r41 split into three classes, against r37's
before the ECO:

===========================================  ==================  ==================
Class                                        r37, before ECO     r41, after ECO
===========================================  ==================  ==================
IN register through the register file read   -0.725 (116)        -0.260 (16)
E3 aligner selects                           -0.899 (154)        -0.167 (30)
Forwarding loop                              -0.281 (73)         -0.078 (6)
===========================================  ==================  ==================

Sign-off of r41::

   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.26036 ns (at least 0), u_core.g_in[0].u_register.q[21]$_DFF_PN0_/Q
              to u_core.u_operand.g_unit_register[0].u_register.q[29]$_DFF_PN0_/D; 52 of 9886 endpoints miss, by 3.344 ns
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scratchpad.e2_bank[0]$_DFFE_PP_/Q 327.1 fF (at most 300)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_scratchpad.e2_bank[0]$_DFFE_PP_/Q 327.1 fF (at most 300)

The loop is no longer the bound. The worst path runs from the IN
register's source index through the register file's read decode: a
sdfrbp_1, two buf_1, a nand2b_1 and nor2_1 decode, and two buf_2 that
drive 0.227 and 0.237 pF down the register file column. On r37 the same
decode net read 0.208 pF extracted against 0.101 pF in the placement
estimate, over a half-perimeter of 388 um, so the extracted capacitance
per micron in the register file column is about twice the estimate's.
The aligner paths have the same cause. The ECO only sizes cells, and it
resized 84.

The capacitance miss is new. ``e2_bank[0]`` drives the bank selects of the
SRAM address multiplexers in the memory channel. On r37 the ECO had sized
the flop to sdfrbpq_2 for setup, whose limit is higher, and on r41 it left
it at sdfrbpq_1. The ECO scans slew on every net of the extracted block but
not capacitance, so nothing caught it.

7. What remains
===============

r41 is the run of release 1.3. Its 52 failing endpoints are bound by nets
that the placement estimate reads at half their extracted capacitance: the
register file's read decode, which runs the length of the register file
column, and the E3 aligner selects, which run from the memory channel into
the loop region. The ECO recovers most of it by sizing (-0.812 to -0.294 ns
in its own extraction) but keeps the buf_2 and buf_1 trees that placement
built. The loop's own cycles now sum to -0.081 ns at worst (slot 1 to slot
2 and back, runs of ``make slot-matrix``), so the arrivals cannot close it
alone. These were not tried and are the next steps:

- A wire length limit for repair at placement in the register file column
  and the memory channel, or a heavier wire scale there, so that the read
  decode and the select trees are built for the extracted load.
- A capacitance scan in the routed-block ECO beside the slew scan, which
  would have caught ``e2_bank[0]``.
- The register file read select decoded ahead of the IN register, which
  takes the nand2b and nor2 stages out of the bundle class.

The select copies (r39, r42) and the final gate clones (r39) are kept as
patches in runs/trials/. Area recovery on paths with positive slack was
not attempted, since setup is still open.
