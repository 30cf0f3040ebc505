======================================
Rangeley-VDP Interface Specification
======================================

1. Interfaces
=============

The block has four functional interfaces on its north edge. The bundle,
flags and DMA ports run on the core clock ``clk`` (7.14 ns), and the
AXI4-Lite slave runs on the control clock ``clk_ctrl`` (14.28 ns), which is
``clk`` gated by ``clk_ctrl_en``. A transfer on a valid/ready pair takes place
at a rising clock edge at which both are high, and the sender keeps valid and
its data unchanged until then. This document gives what is seen at the ports
and through the registers. The pipeline, scratchpad and DMA rules that it
relies on are given in the specification.


2. Ports
========

The table lists every port. The budget is the external delay at the slow
corner in the functional mode, from the clock edge at ``clk``, with a minimum
of 0 ns. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. In
the shift mode every port has 25% of the 40 ns period in and out.

======================  ===  =====  ========  =========  ========================================
Port                    Dir  Width  Clock     Budget ns  Description
======================  ===  =====  ========  =========  ========================================
``clk``                 in   1      ..        ..         core clock, 140 MHz
``clk_ctrl_en``         in   1      clk       3.2 in     control clock phase, high in every other
                                                         core cycle, without pause
``rst_core_n``          in   1      async     ..         core reset, active low
``rst_ctrl_n``          in   1      async     ..         control reset, active low
``bundle_valid``        in   1      clk       3.2 in     a bundle is offered
``bundle_ready``        out  1      clk       3.6 out    the block can take a bundle, from a
                                                         flip-flop
``bundle_slot_valid``   in   4      clk       3.2 in     bit s set when slot s carries an
                                                         operation
``bundle_opcode``       in   32     clk       3.2 in     slot s in bits 8s+7:8s
``bundle_dst``          in   20     clk       3.2 in     slot s in bits 5s+4:5s
``bundle_src_a``        in   20     clk       3.2 in     slot s in bits 5s+4:5s
``bundle_src_b``        in   20     clk       3.2 in     slot s in bits 5s+4:5s
``bundle_imm``          in   64     clk       3.2 in     slot s in bits 16s+15:16s
``flags_valid``         out  1      clk       3.6 out    one pulse for each bundle with a compare
``flags_value``         out  16     clk       3.6 out    flags of slot s in bits 4s+3:4s
``dma_req_valid``       in   1      clk       2.9 in     a beat is offered
``dma_req_ready``       out  1      clk       2.9 out    the block can take a beat, from a
                                                         flip-flop
``dma_req_write``       in   1      clk       2.9 in     1 for a write, 0 for a read
``dma_req_addr``        in   10     clk       2.9 in     beat address
``dma_req_wdata``       in   64     clk       2.9 in     write data
``dma_req_wstrb``       in   8      clk       2.9 in     byte enables of a write
``dma_rsp_valid``       out  1      clk       2.9 out    read response is valid
``dma_rsp_ready``       in   1      clk       2.9 in     receiver takes the response
``dma_rsp_rdata``       out  64     clk       2.9 out    read data
``axi_awvalid``         in   1      clk_ctrl  6.4 in     write address valid
``axi_awready``         out  1      clk_ctrl  6.4 out    write address ready
``axi_awaddr``          in   12     clk_ctrl  6.4 in     write byte address
``axi_wvalid``          in   1      clk_ctrl  6.4 in     write data valid
``axi_wready``          out  1      clk_ctrl  6.4 out    write data ready
``axi_wdata``           in   32     clk_ctrl  6.4 in     write data
``axi_wstrb``           in   4      clk_ctrl  6.4 in     write byte strobes
``axi_bvalid``          out  1      clk_ctrl  6.4 out    write response valid
``axi_bready``          in   1      clk_ctrl  6.4 in     write response ready
``axi_bresp``           out  2      clk_ctrl  6.4 out    write response
``axi_arvalid``         in   1      clk_ctrl  6.4 in     read address valid
``axi_arready``         out  1      clk_ctrl  6.4 out    read address ready
``axi_araddr``          in   12     clk_ctrl  6.4 in     read byte address
``axi_rvalid``          out  1      clk_ctrl  6.4 out    read data valid
``axi_rready``          in   1      clk_ctrl  6.4 in     read data ready
``axi_rdata``           out  32     clk_ctrl  6.4 out    read data
``axi_rresp``           out  2      clk_ctrl  6.4 out    read response
``scan_en``             in   1      ..        25%        scan shift enable, never registered
``scan_mode``           in   1      ..        25%        test mode, never registered
``scan_in``             in   8      clk       25%        scan chain inputs
``scan_out``            out  8      clk       25%        scan chain outputs
======================  ===  =====  ========  =========  ========================================

The block has 458 ports. The AXI4-Lite port has no protection signals.


3. Handshakes
=============

3.1 Bundle port
---------------

A bundle is accepted at every rising edge of ``clk`` at which
``bundle_valid`` and ``bundle_ready`` are high. ``bundle_ready`` comes from a
flip-flop, and a two-entry skid buffer takes the bundles that arrive while it
falls. A bundle with no slot valid bit set is legal and occupies one pipeline
slot. Bundles execute in the order in which they are accepted.

3.2 Flags port
--------------

The flags port has no ready. ``flags_valid`` is high for exactly one cycle
for each bundle that holds at least one compare, in program order, and
``flags_value`` is valid in that cycle. The pulse comes in the cycle after the
bundle leaves E1, which is two cycles after it enters the input register when
no freeze holds it. ``flags_value`` holds its last value between pulses, and
the nibble of a slot without a compare is 0.

3.3 DMA port
------------

A beat is accepted at every rising edge of ``clk`` at which ``dma_req_valid``
and ``dma_req_ready`` are high. ``dma_req_ready`` is registered from the free
credits of the request and response queues. Writes have no response. Each read
gives one response, in the order of the requests. A response is shown on
``dma_rsp_valid`` and ``dma_rsp_rdata`` and held until ``dma_rsp_ready`` is
high at a rising edge. The next response can follow in the next cycle.
``dma_rsp_rdata`` holds the last response while ``dma_rsp_valid`` is low.

3.4 AXI4-Lite slave
-------------------

The slave takes one write and one read at a time. ``axi_awready`` and
``axi_wready`` rise together, only when ``axi_awvalid`` and ``axi_wvalid`` are
both high and no write response is pending. ``axi_arready`` rises only when no
read response is pending. The slave may take several control cycles to answer,
because register file accesses pass through the core. Address bits 1:0 are
ignored. Responses are held until ``axi_bready`` or ``axi_rready`` is high at
a rising edge of ``clk_ctrl``, and ``axi_bresp``, ``axi_rresp`` and
``axi_rdata`` hold their last values while the valid is low.

3.5 Response ready inputs
-------------------------

``dma_rsp_ready``, ``axi_bready`` and ``axi_rready`` are not captured by a
flip-flop at the pin. Each one drives the next state of its response valid and
data flip-flops directly, within the budget of its interface, so that each
response is transferred exactly once and held until it is accepted. Every
other functional input except the resets and ``clk_ctrl_en`` is captured by a
flip-flop at its pin.


4. Registers
============

4.1 Register map
----------------

The table lists the registers. Reset values are those after a core reset,
with ``NUM_REGS`` = 16. Every register is a 32-bit word, and address bits
[1:0] of ``axi_awaddr`` and ``axi_araddr`` are ignored.

============  ===========  ======  ==========  ==================================================
Address       Name         Access  Reset       Fields
============  ===========  ======  ==========  ==================================================
0x000         ID           RO      0x56440110  [31:16] part 0x5644, [15:8] version 0x01,
                                               [7:6] 0, [5:0] ``NUM_REGS``
0x004         STATUS       RO      0x00000000  [0] halted, [1] busy, [2] dma_busy, others 0
0x008         CONTROL      RW      0x00000000  [0] halt, others read 0
0x00C         BANK_MAP     RW      0x00000000  [0] core_buffer, others read 0
0x010         STALL_COUNT  RO      0x00000000  [31:0] freeze cycles and DMA bubbles, wraps
0x100 + 4i    R[i]         RW      0x00000000  [31:0] register file entry i, i from 0 to 31
============  ===========  ======  ==========  ==================================================

The fields have the following meaning.

- ``halted`` is 1 while ``CONTROL.halt`` is 1 and the skid buffer and every
  pipeline stage are empty.
- ``busy`` is 1 while any bundle is in the skid buffer or a pipeline stage.
- ``dma_busy`` is 1 while any DMA beat is queued or in flight, or a read
  response waits in the response queue.
- ``halt`` set to 1 lowers ``bundle_ready``, which is low before the write
  response returns. Bundles already accepted complete, and the DMA keeps
  running. Clearing it resumes the flow of bundles.
- ``core_buffer`` selects the core-side buffer, SRAM 4 when 0 and SRAM 5
  when 1. The other buffer is the DMA side.
- ``STALL_COUNT`` adds one for each freeze cycle and each DMA bubble. A DMA
  bubble counts also when no bundle was waiting in its slot.

4.2 Responses
-------------

Each access gets the response of the first row of the table below that
applies to it, in order.

===  ==================================================================  ========
No.  Condition                                                           Response
===  ==================================================================  ========
1    the slave sees the core in reset (section 6)                        SLVERR
2    address not 0x000 to 0x010 or 0x100 to 0x17C                        DECERR
3    write to ID, STATUS or STALL_COUNT                                  SLVERR
4    write to BANK_MAP while ``STATUS.halted`` is 0                      SLVERR
5    access to R[i] while ``STATUS.halted`` is 0, or i >= ``NUM_REGS``   SLVERR
6    write to R[i] with ``axi_wstrb`` other than 0xF                     SLVERR
7    every other access                                                  OKAY
===  ==================================================================  ========

An access with SLVERR or DECERR has no effect, and the read data of such a
response is undefined. Writes to CONTROL and BANK_MAP change bit 0 only when
``axi_wstrb[0]`` is 1, and they return OKAY either way. A write to BANK_MAP
that is accepted takes effect once no DMA beat to a buffer is queued or in
flight, and its write response returns then.


5. Requests on One Resource
===========================

The table gives the outcome wherever two requests can meet on one register,
word or resource. Where the order is free, the testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two slots of one bundle write one register
     - The higher slot's result is written, and forwarding gives the same
       value.
   * - A slot writes an index of ``NUM_REGS`` or more
     - The write is discarded. A read of that index returns 0.
   * - Slots 2 and 3 of one bundle need one SRAM
     - Both accesses complete, slot 2's first. A store in slot 2 gives a load
       of the same word in slot 3 the new word, and a load in slot 2 with a
       store in slot 3 gives slot 2 the old word. The pipeline loses one
       cycle and ``STALL_COUNT`` adds one. The cycle table is given in the
       specification, section 5.3.
   * - The core and the DMA need one SRAM in one cycle
     - The core goes first and the DMA beat waits. Only bits 3:0 of the slot
       address are checked, so a buffer access also holds the window banks
       that they select. After 16 waiting cycles the block inserts one bubble,
       which adds one to ``STALL_COUNT`` and costs one cycle when it
       displaces a bundle. A beat at the
       head of the queue gets its SRAMs within 24 cycles.
   * - A DMA write and a core load of one word
     - The order is free. Each word that the load touches is read whole,
       either before or after the beat.
   * - A DMA write and a core store to one word
     - The order is free. The word ends as if the two writes took effect in
       either order.
   * - A DMA read and a core store to one word
     - The order is free. The response holds the old or the new word.
   * - Two DMA beats to one word
     - They take effect in the order in which they were accepted.
   * - A debug access while halted
     - It uses slot 3's read and write ports while the pipeline is empty, so
       it meets no bundle. A read returns the last value written, and a
       written value is seen by the first bundle accepted after the halt is
       cleared. DMA traffic continues and is not affected.
   * - A debug access while not halted
     - SLVERR with no effect, also while a halt is requested and bundles
       are still completing.
   * - A BANK_MAP write while halted and DMA buffer beats are queued
     - The write waits until no buffer beat is queued or in flight, then
       takes effect and returns OKAY. It waits as long as buffer beats keep
       arriving. A buffer beat accepted before the write address handshake
       uses the old mapping, one accepted after the write response the new
       mapping, and one accepted in between either mapping. A read may be
       held until the write completes.
   * - A core reset while a BANK_MAP write waits
     - The write completes with OKAY or SLVERR, and BANK_MAP reads 0 after
       the reset.
   * - A read and a write accepted in the same control cycle
     - The read is served first and returns the value before the write.
   * - A read accepted while an earlier write has not yet returned its
       response
     - The read returns the value before or after the write. A read accepted
       after the write response returns the value after it.
   * - A halt set while bundles are offered
     - Every bundle accepted before ``bundle_ready`` falls completes.
       ``STATUS.halted`` rises once they have written back.


6. Resets
=========

6.1 Port states
---------------

Each clock domain has its own reset, and either can be asserted alone, in
any traffic. The table gives the outputs during each reset, once it has
taken effect. ``scan_out`` is not affected.

======================================================  ====================  ====================
Outputs                                                 Core reset            Control reset
======================================================  ====================  ====================
``bundle_ready``, ``dma_req_ready``                     0                     running
``flags_valid``, ``dma_rsp_valid``                      0                     running
``flags_value``, ``dma_rsp_rdata``                      0                     running
``axi_awready``, ``axi_wready``, ``axi_arready``        running, SLVERR       0
``axi_bvalid``, ``axi_rvalid``                          running, SLVERR       0
``axi_bresp``, ``axi_rresp``, ``axi_rdata``             running               0
======================================================  ====================  ====================

6.2 Core reset alone
--------------------

The core domain is cleared as soon as ``rst_core_n`` falls. This covers the
pipeline, the skid buffer, the register file, the accumulators, the flags,
CONTROL, BANK_MAP, STALL_COUNT and both DMA queues. The registers that drive
the SRAM pins are the exception. They are cleared at the first rising edge
of ``clk``, while the fall of ``rst_core_n`` holds every SRAM enable low, so
``clk`` must run for at least two cycles while ``rst_core_n`` is low.
Accepted bundles and DMA beats in flight are dropped. Each word of a store
or of a DMA write beat that is in flight when the reset asserts may or may
not be written, and it is undefined when the fall reaches the SRAM enable
within the macro's setup or hold time of a clock edge. No response of an
earlier read appears after the reset. The SRAM contents are otherwise kept.

The slave sees the core reset through a two-stage synchronizer, at the
latest at the third rising edge of ``clk_ctrl`` after ``rst_core_n`` falls.
An access whose address handshake comes before then may return OKAY, with
undefined read data, and it has no effect that outlasts the reset. Every later
access returns SLVERR with no effect until the slave sees the release.

The core synchronizer releases at the second rising edge of ``clk`` after
``rst_core_n`` rises, or at the third when the rise is close to an edge.
``bundle_ready`` and ``dma_req_ready`` are high from the next edge. The slave
sees the release within five control cycles after ``rst_core_n`` rises, and
an access whose address handshake comes later is served normally.

6.3 Control reset alone
-----------------------

``rst_ctrl_n`` is sampled by a two-stage synchronizer on ``clk_ctrl``, whose
output clears the slave synchronously. The slave is cleared at the third
rising edge of ``clk_ctrl`` after ``rst_ctrl_n`` falls, or at the fourth when
the fall is close to an edge, and its outputs are idle from then on. A
transfer whose handshake completed before then may or may not take effect on
its core register, never partially, and its response may be lost. No core
register changes because of a control reset, and the core, the DMA, the
bundle port and the flags port carry on. ``clk`` must run and ``clk_ctrl_en``
must toggle during the reset.

The slave runs again from the third rising edge of ``clk_ctrl`` after
``rst_ctrl_n`` rises, or the fourth when the rise is close to an edge. A
request presented earlier keeps its valid high and is accepted normally
afterwards.

6.4 First cycle after a reset
-----------------------------

After a core reset, a bundle offered in the first cycle in which
``bundle_ready`` is high is accepted and executes on cleared state (every
register, accumulator and flag 0). A DMA beat offered in the first cycle in
which ``dma_req_ready`` is high is accepted and executed, and a read gets its
response. After a control reset, the first request presented after the slave
runs again is served with the normal response of section 4.2.

Both resets may be asserted together and released in either order. The slave
answers SLVERR until it sees the core released.
