=====================================================
r12: Repair on heavier wires, second routed pass
=====================================================

1. Setup
========

The netlist and outline of r11 with the flow changes that r11 called for:
repair at placement and after the tree sees signal wires 25% heavier than
the platform's correlation, with 0.2 ns of setup margin and 20% slew and
capacitance margins; clock buffers with more than eight loads get another
level; hold is repaired at 0.06 ns with both corners and then in shift mode;
detailed routing repairs antennas in rounds. 8 threads, into its own build
folder. The sign-off run left out the DRC group, which had not finished on
r11 after two hours.

2. Flow figures
===============

The table gives the slow-corner figures of each stage. Up to global route
they rest on the heavier wires, so they read worse than r11's for a
better result.

================  ========  =========  ===========  =============  =========
Stage             WNS (ns)  TNS (ns)   Cells        Area (um2)     Util.
================  ========  =========  ===========  =============  =========
Placement         -0.692    -21.03     60,264       875,626        45.3%
Tree              -0.920    -43.29     61,714       935,721        47.6%
Hold              -0.904    -51.65     62,240       944,310        48.0%
Global route      -1.480    -303.61    63,030       948,904        48.1%
Sign-off, routed  -0.771    -16.18     63,042       948,969        48.1%
================  ========  =========  ===========  =============  =========

The tree split four roots (eight new buf_16), hold repair took 526 buffers
and the shift-mode step 5 more, on the reset inputs. Global routing ended
with no overflow. The first detailed routing was lost when the antenna
round's diode placement failed with the fill in place:

::

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

flow/detail_route.tcl now saves the routed database before the rounds,
takes the fill out for each round and puts it back. The second routing took
about 35 minutes to 0 violations; one round with 12 diodes and 5.6 minutes
of rerouting left no antenna violation.

3. Sign-off
===========

Against r11, setup at the slow corner improved from -1.175 ns on 471
endpoints (TNS -134.3 ns) to -0.771 ns on 82 (TNS -16.18 ns). Hold passed
in both modes at every corner, the antenna check passed, and the fanout and
SRAM pin limits were met.

::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.77137 ns,
                 u_core.u_operand.g_register[3].u_register.q[8]/Q to
                 u_core.u_operand.g_register[0].u_register.q[41]/D; 82 of 9370 endpoints miss
   OPEN  electrical  slew/func/slow_1p08V_125C: 5 pins over; worst
                 u_core.u_regfile.g_entry[3].u_entry.u_gate.u_gate/GATE 2.6 ns (at most 2.507)
                 port_buffers: 146 ports meet logic with no buffer or pad between

The run ended as follows; the antenna failure is the r11 row of the
pending list, under which nothing failed any more. The pending list was
then rewritten for r12.

::

   SIGNOFF FAIL vdp (not signed off): 24 passed; failed: antenna, slack; open: gatesim,
   electrical; not run: frozen, drc, rebuilt, levels, faults, record
   figures: cell_area_um2=9.4897e+05 wire_length_um=4.2292e+06 power_mw=42.166
   setup_slack_ns=-0.77137 hold_slack_ns=0.015238 timed_endpoints=23648

What remains of the setup misses is the forwarding loop from operand
register to operand register, which the architecture expects to set the
clock. The port buffer item was listed on r11 as well, among the electrical
items not printed. It asks for a buffer between each port and its logic,
which the flow does not insert yet.

4. Own scripts
==============

The scripts read the routed database with the hand-off SPEF of each corner
(``make views``, nominal rules with capacitance times 1.12 and 0.88).

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.356 ns         0.169 ns
Insertion delay                             2.082 ns         0.903 ns
Register file read, setup / hold            +0.770 / +1.622  +4.650 / +0.582
Forwarding, setup / hold                    -0.771 / +1.367  +3.980 / +0.525
Utilization, routed (bound 48%)             48.14%, fail
==========================================  ===============  ===============

The heavier repair added 41,680 um2 of cells against r11, so the routed
block sits 2.1 points above the 46% target that fixed the outline.

5. Follow-up and not checked
============================

flow/place.tcl now runs buffer_ports before repair. Placed alone with that
change, the block took 319 input and 133 output buffers and read the same
-0.692 ns at 45.4%; the floorplan check, the early sign-off and the scan shift
simulation passed on it. It has not been routed.

DRC was not run on r12. The timing ECO was not tried on it.
