==========================================================
r13: Port buffers routed, the first make signoff end to end
==========================================================

1. Setup
========

The frozen RTL (ec35423) with the flow of 0c829d1: r12's flow plus port
buffers at placement. ``make THREADS=8 signoff`` ran from a clean clone in a
build folder of its own, with DRC on the kit's main decks only (section 4).
It took 86 minutes from synthesis to the last own script.

2. Flow figures
===============

The table gives the slow-corner figures of each stage, on wires 25%
heavier than the platform's correlation up to global route, and with the
hand-off extraction for the routed block.

================  ========  =========  ===========  =============  =========
Stage             WNS (ns)  TNS (ns)   Cells        Area (um2)     Util.
================  ========  =========  ===========  =============  =========
Placement         -0.692    -21.03     60,717       878,930        45.4%
Tree              -0.920    -43.32     62,168       938,838        47.7%
Hold              -0.904    -44.25     62,613       946,104        48.0%
Global route      -1.518    -302.89    63,404       950,737        48.2%
Sign-off, routed  -0.794    -17.95     --           950,810        48.2%
================  ========  =========  ===========  =============  =========

Hold repair added 445 buffers and the shift-mode step 7. Global routing
ended with no overflow, detailed routing with no violation, and one antenna
round left no antenna violation.

3. Sign-off
===========

::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.79404 ns,
                 u_core.u_operand.g_register[3].u_register.q[8]/Q to
                 u_core.u_operand.g_register[0].u_register.q[41]/D; 94 of 9370 endpoints miss
   SIGNOFF FAIL vdp (not signed off): 24 passed; failed: drc, electrical, record;
   open: gatesim, slack

The electrical and DRC failures are only their pending rows, under which
nothing failed any more: the port buffer item passed with the 319 input and
133 output buffers, every slew, capacitance and fanout item passed at each
corner, and DRC found no violation. The forward case failed gate-level
simulation as before (its cause was found afterwards, section 6). The
record check failed because runs/signoff.csv held r12's figures only.

4. DRC
======

The main run left out the kit's extra rules (``extra_rules = false``). Its
590 rules over front end, back end and wells finished in 19 minutes, with
no marker. The extra rules then ran on the same GDS from
``signoff/drc_extra.toml`` in a run of their own; section 5 of the README
and runs/drc_extra_r13.rst give their times.

5. Own scripts and the loop
===========================

==========================================  ===============  ===============
Figure                                      Slow             Fast
==========================================  ===============  ===============
Clock skew, registers and SRAMs             0.346 ns         0.158 ns
Insertion delay                             2.083 ns         0.899 ns
Register file read, setup / hold            +0.781 / +1.617  not run
Forwarding, setup / hold                    -0.794 / +1.367  not run
Utilization, routed (bound 48%)             48.21%, fail
Scan shift, final netlist                   8 of 8 chains
Hold buffers on read or forwarding paths    0 of 452 (fast corner)
==========================================  ===============  ===============

The register file script stopped after the slow corner, which failed on the
forwarding class, so its fast corner was not run. ``scripts/loop_report.tcl``
on the routed block with the slow SPEF shows where the loop's cells lie:
the ALU of slot 3 spreads over 785 um (middle 90% of its cells) and the
register file sits at the west edge of the logic, 400 um from the nearest
operand register. The worst path has 29 stages, eight of them repair
buffers, and an a221oi_1 in the forwarding mux drives 51 fF with 0.94 ns of
delay::

   sg13g2_a221oi_1    1   51.0  1.056  0.938  0.006  _111858_/Y
   sg13g2_buf_8       2  104.0  0.134  0.436  0.022  place25661/X

6. Follow-up
============

- The forward case reads three SRAM words that nothing had written. The
  specification now says that the SRAMs power up unknown, the model stops
  on such a load, and the case fills both buffers first (tests/random_init
  passes every case from two random starts).
- The loop is placed as one region with both copies of the operand
  registers (r14 to r17).
- The finish stage filled Metal1 to TopMetal2 (159,907 shapes). TopMetal2
  belongs to the chip, so the block now carries no fill.
