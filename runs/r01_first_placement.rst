=====================================================
r01: First placement of the full-size netlist
=====================================================

1. Setup
========

The RTL of commit 9be1c6c (NUM_REGS = 24) was synthesized by the ORFS
synthesis step with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1`` and taken
through floorplan, scan replacement, power grid and global and detailed
placement with the project's own stages. The flow scripts were not yet
committed at that point, so this run cannot be repeated from the history. It
is kept because it decided the RTL changes below.

2. Result
=========

Synthesis gave 105,137 cells, of which 49,512 were ``sg13g2_buf_1`` inserted by
ABC. With those removed the netlist held 50,772 cells (637,968 um2) and 4,538
flip-flops. The placement report read as follows.

::

   cells        67073
   cell area    860225 um2
   utilization  46.1 %
   slow         setup -3.893 ns, hold 0.053 ns, setup tns -2743.36 ns
   fast         setup 2.437 ns, hold -0.010 ns, setup tns 0.00 ns

The worst path ran from the E1 format bit through the ALU lane adder and the
forwarding mux into an operand register.

::

   u_core.g_e1[0].g_mac_slot.u_register.q[25]/Q       0.57
   ... 40 levels of nand2/nand3 (lane adder)           7.44
   place25004/X (sg13g2_buf_16)                        8.06
   _127783_/Y (sg13g2_nand4_1)                         9.18
   u_core.u_operand.g_register[0].u_register.q[36]/D  10.35
   slack                                              -3.89

3. Diagnosis
============

The ALU's three-operand sum (spacer-bit lane adder plus carry-in) was mapped
by ABC's area script into a ripple chain. A stand-alone synthesis of the ALU
reached 11.2 ns with ideal wires, and even a plain 36-bit add took 4.6 ns,
because ABC relaxes every path up to the slowest one in the flattened netlist.
Grouping the 1,357 failing endpoints by start and end showed four families:
the ALU loop (218 endpoints, -4.16 ns), E1 operand registers into the DMA queue
and SRAM pins through the exact DMA grant (about 670 endpoints, -3.77 ns), the
multiplier and SAD E2 paths (155 endpoints, -3.56 ns) and the shifter (-3.59 ns).

4. Fix
======

Commits afa82b4, 9b8a570 and e343615: registered one-hot ALU controls and an
explicit prefix adder, a prefix address adder with a circular DMA queue and an
early DMA grant from the low address nibble, and carry-save vectors out of E1
for the multiplier and SAD. Each change kept every bench run passing.

5. Not checked
==============

Clock tree, routing and the fast-corner hold after repair were not reached.
