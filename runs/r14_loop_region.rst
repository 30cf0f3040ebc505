===================================================
r14 to r16: The forwarding loop placed as a region
===================================================

1. Cause
========

On r13 the loop's cells were spread over most of the logic: the middle 90%
of slot 3's ALU spanned 785 um, and the register file lay at the west edge,
400 um from the nearest operand register (``scripts/loop_report.tcl``, slow
corner, routed). Each operand register output also drove the slot's
multiplier or shifter and the memory address, which pulled the registers
away from the ALUs. Repair then bridged the distances with buffers, eight
of the 29 stages of the worst path.

2. Changes
==========

- ``flow/cluster.tcl`` traces back from the operand register inputs to
  the register file entries and the result registers and puts every gate
  on the way, the operand registers and the register file entries in one
  placement region in the middle of the logic, sized at 36% of the region
  from their cell area (210,450 um2). The region is removed after global
  placement. At a density of 55% of the region, global placement refused
  the region (GPL-0301, 116% utilization), because it counts padding and
  pin density as cell area.
- A second copy of the operand registers feeds the multiply, SAD, shift
  and memory units (RTL, fbecce5), so that the ALU copy drives the ALU
  alone.
- Repair on wires 20% heavier (the correlation measured on r11 for nets
  over 50 fF) with 0.1 ns of setup margin, against 25% and 0.2 ns before.
- A buf_4 beside the driver of each register file clock gate enable.

3. Results at placement
=======================

The region alone was tried on r13's netlist (trial, r13's database after
the grid, 4 threads). The table gives the slow-corner figures after
placement.

=====================================  ========  =========  ==============
Placement                              WNS (ns)  TNS (ns)   Area (um2)
=====================================  ========  =========  ==============
r13, no region                         -0.692    -21.03     878,930
Trial, region, r13's netlist           -0.382    -14.50     904,426
r14, region, second copy outside it    -0.527    -74.37     911,754
=====================================  ========  =========  ==============

In r14 the second copy was not a member of the region, so it was placed
beside the multipliers and shifters, and the loop then ended at its inputs
instead: its worst endpoints were
``u_core.u_operand.g_unit_register[3].u_register.q[24]/D`` and
``g_unit_register[3].u_register.q[9]/D``. r14 was stopped in the clock tree
stage, and the second copy joined the region (77c0eab).

4. Placements that stopped
==========================

r15 and r16 stopped in the first timing-driven iteration of global
placement, inside the repair that the placer runs::

   [CRITICAL RSZ-2008] buffering pin u_scratchpad.e3_sram5\[1\]$_DFFE_PP_/Q: wire step options empty

r16 held that net out of the repair and stopped the same way on
``e3_sram5[0]``. Both flops select the SRAM word of the load aligner. r17
holds the outputs of all thirteen E3 aligner flops out of the repair inside
global placement; the normal repair after placement buffers them.

5. Not checked
==============

Whether the region or the second copy costs timing elsewhere (the MAC and
shifter paths now start at registers inside the region) was not measured
apart from the stage reports of r17.
