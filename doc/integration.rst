================================
Rangeley-VDP Integration Notes
================================

1. Block
========

``vdp`` is a flat hard block of the camera SoC, placed south of the fetch and
decode unit and the frame DMA, which abut its north edge. Every port sits on
that edge. The block uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its power grid, and it leaves TopMetal2 to the chip. The
die is 2,064 um by 1,290 um, fixed at RTL freeze.


2. Clocks
=========

The block takes the core clock on ``clk`` at 140 MHz. Its own tree keeps
every register and SRAM clock pin within 0.6 ns of skew and 2.7 ns of
insertion delay. The port budgets refer to the clock edge at the ``clk`` pin,
and the Liberty models give the insertion delay between that edge and the
port registers. The chip should balance the clocks of the decode unit and the
DMA against it.

The control clock is made inside the block. The SoC clock controller drives
``clk_ctrl_en`` high in every other core cycle (3.2 ns input budget), and the
block's clock gate passes the core clock edge that ends each such cycle. The
AXI4-Lite master must run on a 70 MHz clock whose rising edges are exactly
those edges, so it must come from the same controller with the same phase.
``clk_ctrl_en`` must keep toggling during a control reset. In scan mode the
gate passes every edge and ``clk_ctrl_en`` is ignored.


3. Resets
=========

``rst_core_n`` and ``rst_ctrl_n`` are asynchronous and active low. Each
domain has its own synchronizer, and either reset can be asserted alone at
any time. The interface specification, section 6, gives what each one does at
the ports.

The core reset takes effect at once and needs the clock only for its release.
The control reset acts synchronously, so ``clk`` and ``clk_ctrl_en`` must run
while it is low, for at least four control cycles. At power-up both resets
are asserted with the clocks running, held for at least four control cycles
and released in either order. The slave answers SLVERR until it sees the core
released, so boot software can poll ID until it reads OKAY.

In scan mode both synchronizers are bypassed to their ports. The tester holds
``rst_core_n`` and ``rst_ctrl_n`` high during shift.


4. Pins
=======

All 458 pins sit on the north edge at a pitch of 4.32 um, centred on the
edge, on Metal2 and Metal4 in turn. The table gives their order from west to
east, numbered from 1. Vectors run from bit 0 in the west. The LEF view gives
each pin's exact position.

.. list-table::
   :header-rows: 1
   :widths: 14 66 8 12

   * - Group
     - Ports, west first
     - Pins
     - Numbers
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_wvalid``,
       ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp``, ``axi_arvalid``, ``axi_arready``,
       ``axi_araddr``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata``,
       ``axi_rresp``
     - 106
     - 1 to 106
   * - Bundle
     - ``bundle_valid``, ``bundle_ready``, then for slot 0 to slot 3 in turn
       the slot's bits of ``bundle_slot_valid``, ``bundle_opcode``,
       ``bundle_dst``, ``bundle_src_a``, ``bundle_src_b`` and ``bundle_imm``
     - 162
     - 107 to 268
   * - Flags
     - ``flags_valid``, ``flags_value``
     - 17
     - 269 to 285
   * - Clock and reset
     - ``clk``, ``clk_ctrl_en``, ``rst_core_n``, ``rst_ctrl_n``
     - 4
     - 286 to 289
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 290 to 307
   * - DMA
     - ``dma_req_valid``, ``dma_req_ready``, ``dma_req_write``,
       ``dma_req_addr``, ``dma_req_wdata``, ``dma_req_wstrb``,
       ``dma_rsp_valid``, ``dma_rsp_ready``, ``dma_rsp_rdata``
     - 151
     - 308 to 458


5. Power
========

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``,
which run north to south over the whole block. The block has no ring. The
chip runs its TopMetal2 straps across the block and connects them to these
pins, and TopMetal2 is otherwise free over the block. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and ``VSS``
inside the block.

The block keeps its static IR drop within 3% per rail, measured from its
TopMetal1 pins. Drops at the two levels add, so the chip grid must bring the
supply to those pins within the chip's total limit less 3%. With a chip limit
of 5%, for example, the chip's own grid has 2%.


6. Scan
=======

The block has full scan with eight chains of 553 or 554 flip-flops, from
``scan_in[i]`` to ``scan_out[i]``, shifted at 25 MHz. The table gives the
settings of the two modes.

========  ==============  ============
Mode      ``scan_mode``   ``scan_en``
========  ==============  ============
func      0               0
shift     1               1
========  ==============  ============

Capture cycles (``scan_mode`` 1, ``scan_en`` 0) are applied at the test clock
rate. ``scan_en`` and ``scan_mode`` are not registered inside the block, so
they must be stable before the first shift edge. The SRAMs are not in the
chains, and their memory enables are held low while ``scan_mode`` is 1.


7. SRAMs
========

The six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros have ``A_DLY`` tied to 1,
as the kit requires. Their BIST inputs are tied to 0 (``A_BIST_EN`` and
``A_BIST_CLK`` included), so the block offers no memory BIST. The window and
both buffers can be tested through the DMA port, which writes and reads every
word of the window and of the DMA-side buffer, with a BANK_MAP swap for the
other buffer.


8. Hand-off Views
=================

``make views`` writes the views below into ``build/flow/views/`` from the
routed database, each corner's parasitics and timing model in a session of
its own. The GDS is ``build/flow/vdp.gds``.

=============================================  ==============================
View                                           File
=============================================  ==============================
Layout                                         ``vdp.gds``
Abstract, every layer up to TopMetal1 blocked  ``vdp.lef``
Scan-inserted netlist, without fill cells      ``vdp.v``
Functional-mode constraints                    ``vdp.sdc``
Timing models                                  ``vdp_slow.lib``,
                                               ``vdp_typ.lib``,
                                               ``vdp_fast.lib``
Parasitics                                     ``vdp_slow.spef``,
                                               ``vdp_typ.spef``,
                                               ``vdp_fast.spef``
Register file read and forwarding slack        ``reports/regfile_paths_slow.txt``,
                                               ``reports/regfile_paths_fast.txt``
=============================================  ==============================

The timing models time the AXI4-Lite ports against ``clk`` through the
control clock gate, because the model writer drops every arc of an internal
generated clock. The chip must therefore time them with a multicycle of two
between its 70 MHz AXI master clock and the block's ``clk``. The models carry
no on-chip variation, so the chip applies its own 5% derate. ``vdp.sdc``
names internal register pins and fits the flat netlist only. No shift-mode
constraints are handed over; ``constraints/shift.sdc`` is the source.


9. Measured Figures
===================

The first routed pass (run r11) measured the figures below; the README
gives each with its run and commit. The clock tree kept 0.424 ns of skew and
2.219 ns of insertion delay at the slow corner and 0.178 ns and 0.929 ns at
the fast one, over every register and SRAM clock pin. The register file read
paths hold 0.906 ns of setup slack at the slow corner. The forwarding paths
miss setup by 1.175 ns there, so the block does not yet meet 140 MHz at the
slow corner, and the Liberty models written from that database carry those
misses. Static IR drop passed sign-off. Power on the sustained workload has
not been measured by the project. The kit's fast-corner SRAM model is
characterised at -55 C, against -40 C for the cells, so fast-corner hold at
the macro pins rests on that model and is an estimate.
