==========================
Rangeley-VDP Design Review
==========================

1. Findings
===========

Before design work began, the architecture was reviewed against the
requirements by readers who had no part in it. They worked concrete cases
through it and reported the faults that they could show. Findings DR-1 to
DR-12 come from the first review. R2-1 to R2-6 come from a second review of
the same architecture, and their fixes replaced the core freeze for DMA
access with a DMA bubble. The table gives each failing case, its severity, the
fix or the reason for none, and the test or run that covers it. The named
runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bundle n has two conflicting loads from the core buffer beside a SAD
       accumulate, and bundle n+1 loads from the same macro. In the freeze
       cycle n adds its SAD sum twice, and n+1 drives the macro at the edge
       of n's deferred slot 3 access.
     - Serious
     - One signal, advance, qualifies every state write of IN to E2,
       including the accumulators, the flags, the conflict flag and the SRAM
       requests of E1. A frozen E1 issues no request.
     - memory
   * - DR-2
     - Three bundles in a row conflict on bank 0. The second one's slot 2
       request meets the first one's deferred slot 3 access, the frozen E1
       sets its conflict again in every cycle, and the pipeline stops for
       good.
     - Serious
     - The conflict flag is registered only in a cycle in which E1
       advances, and the deferred access owns its SRAMs.
     - memory, dma
   * - DR-3
     - Slot 2 loads 0x0006 (banks 1 and 2) and slot 3 loads 0x0018 (bank
       2). Bank 2's capture flip-flops cannot hold both words, so one load
       is lost.
     - Serious
     - A 32-bit hold register keeps slot 2's aligned word while the capture
       flip-flops take slot 3's. The DMA never reads into capture flip-flops
       whose word a bundle still needs.
     - memory, slow-corner timing of the capture-to-hold path
   * - DR-4
     - ``dma_req_ready`` comes from a flip-flop, so beats are accepted
       before the bank use is known. A window write behind the SAD search
       has nowhere to wait, and a response held by ``dma_rsp_ready`` is
       overwritten in the capture flip-flops by the next load.
     - Serious
     - A four-beat request queue at the memory channel and a response queue
       at the port that covers the round trip. ``dma_req_ready`` follows
       their credits, and a read is issued only with room for its response.
     - dma
   * - DR-5
     - A debug write sets the halt as ``rst_ctrl_n`` falls just before the
       capturing core edge, and the slave flip-flops clear inside its setup
       window. The other way, the slave chooses OKAY or SLVERR from an
       asynchronous core reset.
     - Serious
     - The slave flip-flops clear synchronously (extended in R2-2). The core
       reset state reaches the slave through a two-stage synchronizer, and
       the interface specification gives the window in which OKAY is still
       possible.
     - reset_core, reset_ctrl
   * - DR-6
     - Two DMA reads are accepted, then a core reset empties the pipeline.
       After release the next read is paired with the first one's data,
       because responses carry no tag.
     - Serious
     - The DMA port is in the core reset domain. A core reset empties both
       queues, and no earlier response appears after it.
     - reset_core
   * - DR-7
     - The host writes BANK_MAP at a macroblock boundary during the search.
       With a buffer load in flight at every edge, the swap either holds the
       bus for the whole search or lands at an edge that no program can
       see.
     - Serious
     - BANK_MAP is written only while halted, with SLVERR otherwise. Its
       write response returns once no buffer beat is queued or in flight.
     - control
   * - DR-8
     - The upper SRAM row with four 150 um gaps is 1,850 um wide in a core
       of 1,750 um, and a core grown to fit drops to 41.5% utilization.
     - Serious
     - Four equal gaps, each with at least 110 um free of halo, give at
       least 1,840 tracks for about 480 routes in a core of about 1,772 um.
     - floorplan check in CI, global-route overflow map
   * - DR-9
     - Three conflicting bundles in a row hold the third one for more than
       the single extra cycle that was stated.
     - Minor
     - The latency is 4 cycles plus one for each freeze that holds the
       bundle, at most 8.
     - memory (latency assertion)
   * - DR-10
     - Two disjoint unaligned window loads in every bundle keep all four
       banks busy, so a DMA window beat and every beat behind it wait for
       the whole kernel.
     - Minor
     - After 16 waiting cycles the DMA head gets its banks. A one-cycle
       freeze first did this, and the bubble of R2-1 now does.
     - dma (24-cycle bound)
   * - DR-11
     - Each register file bit drives eight read legs and the next scan
       input, a fanout of 9 against the limit of 8, on 768 nets.
     - Minor
     - The entries take the chain from ``Q_N`` of ``sg13g2_sdfrbp_1``, or
       one buffer a bit is budgeted.
     - sign-off electrical check after scan insertion (fanout items pass
       on run r12)
   * - DR-12
     - The rule that every input is captured at its pin would register
       ``scan_en`` and ``scan_mode``, which then take chain data at the
       first shift edge.
     - Minor
     - The scan controls are never registered and reach their loads
       through buffer trees.
     - scan shift simulation
   * - R2-1
     - Slot 3 loads from bank 0 in every bundle. A DMA read that has waited
       16 cycles takes banks 0 and 1 under a core freeze, and its word
       replaces a frozen bundle's load word in bank 0's capture flip-flops
       before the bundle reaches E3.
     - Serious
     - The core is no longer frozen for the DMA. The IN stage takes no
       bundle in one slot, and the DMA takes its SRAMs when that empty
       bundle is in E1. A DMA read uses only SRAMs that no slot accesses in
       that cycle.
     - dma
   * - R2-2
     - The control reset synchronizer asserted asynchronously, so its output
       could fall just before a control edge during a register write. The
       address and data flip-flops clear but the write enable does not, and
       CONTROL or BANK_MAP changes.
     - Serious
     - ``rst_ctrl_n`` passes as data through a two-stage synchronizer on
       ``clk_ctrl`` with no asynchronous clear, and its output clears every
       slave flip-flop synchronously.
     - reset_ctrl
   * - R2-3
     - r1 holds 5, a load of 9 into r1 is followed by a copy of r1. Back to
       back the copy gets 5, and with three bubbles or a halt between them
       it gets 9, so one program gives two results.
     - Serious
     - Each class has a latency in bundles, and a read within it is a
       shadow read, which programs must not contain. The hardware result
       follows the forwarding rule, and the reference model reports every
       shadow read.
     - forward, random
   * - R2-4
     - With the response ready inputs registered at the pin, a response is
       transferred, then shown again in the next cycle and transferred a
       second time. Dropping valid after one cycle instead withdraws a
       response that met ready low.
     - Serious
     - ``dma_rsp_ready``, ``axi_bready`` and ``axi_rready`` are not
       registered at the pin and steer the response flip-flops directly.
     - dma, control
   * - R2-5
     - Every bundle freezes on bank 0, and a DMA beat to bank 0 adds a freeze
       after its 16-cycle wait. A bundle between the skid buffer and E2 then
       takes 4 + 4 + 1 = 9 cycles, over the limit of 8.
     - Serious
     - The DMA bubble is inserted ahead of the input register, so it delays
       only bundles not yet accepted and the bound stays at 8.
     - dma (latency assertion)
   * - R2-6
     - A bundle has a compare in slot 0 and conflicting loads in slots 2 and
       3. Its flags are registered with ``flags_valid`` high, and the freeze
       then holds ``flags_valid`` high for a second cycle, so decode sees two
       results for one compare.
     - Serious
     - ``flags_valid`` is high for one cycle only, also when that cycle is
       a freeze cycle, while the flag values hold, so it pulses once for
       each compare bundle, in program order.
     - memory, random


2. Budgets Confirmed
====================

The first review also recomputed the budgets. The forwarding loop came to 5.4
to 6.3 ns with slow-corner cells and the SRAM memory-enable path to about
5.1 ns, both inside the 7.14 ns period. The north edge takes every port at a
pitch of about 3.8 um, and the SAD search takes 64 cycles per candidate at
aligned and unaligned offsets. The SRAM inputs need hold padding of about
0.85 ns at the slow corner and 0.36 ns at the fast corner, which the area
budget now carries.
