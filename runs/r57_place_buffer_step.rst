=================================================================
r57: the placement buffer step from a clean checkout, to sign-off
=================================================================

r57 is ``make THREADS=8 signoff`` in a clean clone of f196677, with
nothing taken over. f196677 takes r56's placement buffer step into the flow
(``flow/place.tcl``, ``flow/area_recovery.tcl``; ``runs/r55_r56_area.rst``,
sections 3 and 4) and changes the ECO's antenna passes so that its second
round cannot stop as r56's did.

1. Why r56's second ECO round stopped
=====================================

r56's second round ended its incremental global route with congestion,
which the ECO allows::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its detailed routing then ran and left two nets over the antenna rule,
``repair_antennas`` inserted two diodes, and the detailed routing that
followed stopped while reading the guides::

    [INFO GRT-0015] Inserted 2 diodes.
    ...
    [ERROR DRT-0352] Input route guides are congested.

The global router stamps each guide it saves with a congestion flag, set
when the router is congested and congestion is not allowed (``saveGuides``
in the public OpenROAD source of ``GlobalRouter.cpp``, read for this; the
installed 26Q2 build's source is not on the machine), and detailed routing
refuses flagged guides. ``global_route -end_incremental -allow_congestion`` set the
allowance, so the round's first detailed routing read clean guides. The
``repair_antennas`` command sets the allowance again from its own
``-allow_congestion`` flag (its Tcl body in OpenROAD 26Q2 calls
``grt::set_allow_congestion`` with it), so without the flag it cleared the
allowance, rerouted the two nets with the router still congested, and
saved their guides flagged. In r52's and r55's ECO (the same rounds twice)
only round 2 ended with congestion, and its detailed routing left no
antenna violation, so no antenna pass ran after a congested incremental
route until r56's second round.

The ECO's antenna passes now call ``repair_antennas ... -allow_congestion``,
the allowance the round's incremental route already has. The passes of the
routing stage before the ECO, after a global route that must end without
congestion, are unchanged.

2. r57
======

r57 is ``make THREADS=8 signoff`` in a clean clone of f196677, with
nothing taken over, at eight threads. Every database up to the routed
block before the ECO (``2_floorplan`` to ``7_groute`` and
``8_route_before_eco``) equals r56's byte for byte, so the placement step
read as on r56 (2,642 of 15,019 repair buffers, 21,212 um2) and the ECO's
first round as r56's (-0.152 ns). The second round now routed: its
incremental route again ended with congestion (GRT-0115), its first
antenna pass found two nets over the rule and inserted two diodes, and the
detailed routing after it read the guides and finished. Rounds 3 and 4
ended the same way, with congestion allowed in each incremental route.

The table gives the stages, slow corner, scan controls held for setup
(r52's are release 1.5's).

======================  ======================  ======================
Stage                   r52 / r54               r57
======================  ======================  ======================
Placement               887,748 um2, 45.8%,     867,526 um2, 45.0%,
                        -0.146 ns               -0.121 ns
Global route            971,718 um2, 49.0%,     952,772 um2, 48.3%,
                        -0.898 ns               -0.989 ns
ECO rounds              -0.177, -0.042,         -0.152, -0.006,
                        -0.068, -0.043 ns       -0.003, -0.002 ns
Round kept              2                       4
Routed (utilization     941,170 um2, 47.84%     924,284 um2, 47.19%
script, 9_final)
Sign-off setup, slow    +0.0079 ns (r54, after  -0.0025 ns, 1 of 9,886
                        the skew stage)         endpoints
Sign-off hold, fast     +0.026 ns               -0.0031 ns, 1 of 9,883
                                                endpoints
Power, typical          41.25 mW                41.14 mW
======================  ======================  ======================

The ECO's area steps took 12,412 um2 of data cells (2,448 cells) and
18,102 um2 of leaf clock buffers (591 buf_16), as on r52.

Its ``signoff run`` read::

    FAIL  slack        40 of 42 items passed, 356 s
        fail setup/func/slow_1p08V_125C: -0.002498 ns (at least 0), u_core.u_operand.g_register[3].u_register.q[25]$_DFF_PN0_/Q to u_core.u_operand.g_register[2].u_register.q[40]$_DFF_PN0_/D; 1 of 9886 endpoints miss, by 0.002498 ns in all
        fail hold/func/fast_1p32V_m40C: -0.003058 ns (at least 0), u_core.u_operand.g_unit_register[2].u_register.q[52]$_DFF_PN0_/Q to u_scratchpad.g_sram[1].u_sram.u_macro/A_DIN[20]; 1 of 9883 endpoints miss, by 0.003058 ns in all
    SIGNOFF FAIL vdp (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed (cell area 924,280 um2 against 941,124 um2,
within its 2%). Every other check passed as on r54: bench, coverage,
equivalence, gate-level (24 of 24), mutants, electrical, antennas, routing,
LVS, the main DRC decks, static IR drop, clocks and crossings.

Of the project's scripts, the register file path report failed on the
same setup miss (``FAIL: forward setup slack -0.003 ns on 1 endpoints``),
and the utilization report on both bounds (44.99% placed against 43.5%,
47.19% routed against 46.5%). The scan shift of the final netlist, the
random-start bench, the clock tree report (skew 0.465 ns, insertion
2.461 ns, operand group spread 0.112 ns), the hold buffer report and the
loop and slot reports passed.

The setup miss is a forwarding loop path between slots 3 and 2, the class
that r54 passed by 7.9 ps. The hold miss is an SRAM data input, which the
ECO listed in every round and left unrepaired by its rule that a delay
cell goes only where the setup slack is 0.50 ns or more (0.456 ns there)::

    u_scratchpad.g_sram[1].u_sram.u_macro/A_DIN[20] hold -0.0118: setup slack 0.456406, under 0.50 ns

At sign-off the path runs from an operand register through a buf_4
(``place35362``, 0.080 ns), a nor2_1 and an a21oi_2 to the macro, and
misses the macro's 0.306 ns hold time by 3.1 ps.

3. Decision
===========

The placement step takes 16,886 um2 off the routed block (47.84% to
47.19%) and changes the ECO's course, but r57 misses sign-off by 2.5 ps of
setup and 3.1 ps of hold, where release 1.5's flow passes. The step is
therefore not kept in the flow: main goes back to release 1.5's placement
and ECO (``runs/trials/r56_place_buffer_step.patch`` is the step, applied
unchanged in f196677), and keeps the ECO's antenna pass change, which
touches only antenna passes in rounds whose incremental route ended with
congestion. In r55's log only round 2 ended with congestion (GRT-0115), and
its detailed routing left no antenna violation, so no pass ran there; the
passes of round 1 followed an incremental route without congestion. The
change therefore leaves release 1.5's flow reading as r55 did, an argument
from the log that no rebuild has tested.
Neither utilization bound is met by either flow.

Both misses are single endpoints of a few picoseconds on the routed
block. A scripted ECO on r57's routed database closed the hold miss but made
the setup miss worse (section 5).

4. The placed bound
===================

The placed bound of 43.5% allows 828,899 um2 of standard cells. The
synthesized cells with scan and the port buffers take 738,197 um2 at
placement (r47's breakdown, ``runs/r48_r50_area.rst``), 40.0%, which
leaves 90,702 um2 for every repair buffer. r49, which kept none of the
timing-driven placement's buffers, placed at 44.2% with 95,887 um2 of
repair buffers and setup at -1.275 ns; r57 places at 44.99% at -0.121 ns.
A dry run of the buffer step's rules on r57's placement (the same database
as r56's) finds 5,074 more repair buffers with the slack they need, of
which 507 (5,098 um2) pass the load, capacitance, hold and one-per-net
rules, so a second pass of the step would reach about 44.8%. The placed
bound is therefore out of reach of buffer removal on the present netlist;
what remains is the netlist's own size (734,917 um2 of synthesized cells
against the specification's estimate of 600,000 um2 for all standard
cells with scan, tree, repair and hold).

5. Trial: the two misses on r57's routed block
==============================================

``runs/trials/r57_final_eco.tcl`` ran in a copy of r57's folder and build,
on its ``8_skew`` database: it extracted the block, scaled the SPEF per
corner as the ECO does, inserted a dlygate4sd1_1 ahead of SRAM 1's
``A_DIN[20]``, ran ``repair_timing -setup -setup_margin 0.03 -sequence
"sizeup,swap"``, legalized the new cell and routed the changed nets
incrementally (detailed routing ended with 0 violations, no antenna
violation). ``make THREADS=8 signoff`` in that copy then rebuilt
``9_final``, the GDS and the views, and its sign-off run read::

    FAIL  slack        41 of 42 items passed, 219 s
        fail setup/func/slow_1p08V_125C: -0.038057 ns (at least 0), u_core.u_operand.g_register[3].u_register.q[25]$_DFF_PN0_/Q to u_core.u_operand.g_register[2].u_register.q[40]$_DFF_PN0_/D; 2 of 9886 endpoints miss, by 0.05425 ns in all

The delay cell closed the hold miss (hold passed). The setup repair resized
nothing and swapped the inputs of eight cells, which its own table read as
a gain from -0.002 to +0.026 ns; but after the delay cell's insertion the
tool warned ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``, so the swapped nets were judged without their extracted
wires, and at sign-off the same loop path read 0.036 ns worse. The make
run was stopped after the verdict, before the project's scripts. The
trial is not taken; a setup fix on a routed block needs its changes judged
on a fresh extraction, as the ECO's rounds do.
