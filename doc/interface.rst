Medellin-GE interface
=====================

This page lists what you see at the ports and in the registers of
``medellin_ge``, and what happens when two requests meet on one address or
resource. The behaviour behind them is in :doc:`specification`.


Ports
-----

Every vertex and state port input goes straight into a flip-flop, and every
output of the vertex, state and output ports comes straight out of one. The
exception is ``out_ready``, which also drives the hold enable of the output
register and the read of the output buffers, so that the port sends one
record per cycle and holds ``out_data`` while ``out_ready`` is low. The ready and valid outputs pass one AND gate with
their domain's synchronized reset after the flip-flop, so they fall as soon as
a reset is asserted. The AXI4-Lite outputs come from flip-flops in the AXI
domain.

.. table:: Ports

   =====================  =====  ====  ==========  ========  ==================================================
   Port                   Dir    Bits  Clock       Edge      Use
   =====================  =====  ====  ==========  ========  ==================================================
   ``clk``                in     1                 South     Core clock, 800 MHz
   ``rst_n``              in     1     async       South     Core domain reset, active low
   ``axi_rst_n``          in     1     async       South     AXI domain reset, active low
   ``axi_clk_en``         in     1     clk         South     Bus clock phase, high in the cycle before each ``axi_clk`` edge
   ``vtx_valid``          in     1     clk         West      Vertex beat offered
   ``vtx_ready``          out    1     clk         West      Vertex beat taken when both are high
   ``vtx_data``           in     256   clk         West      Vertex beat
   ``vtx_last``           in     1     clk         West      Last beat of a draw
   ``st_valid``           in     1     clk         West      State beat offered
   ``st_ready``           out    1     clk         West      State beat taken when both are high
   ``st_addr``            in     8     clk         West      Shadow bank row
   ``st_data``            in     128   clk         West      Row contents
   ``st_last``            in     1     clk         West      Commit the shadow bank
   ``out_valid``          out    1     clk         Notch     Output record offered
   ``out_ready``          in     1     clk         Notch     Output record taken when both are high
   ``out_data``           out    256   clk         Notch     Output record
   ``out_last``           out    1     clk         Notch     Last record of a draw
   ``s_axi_awvalid``      in     1     axi_clk     South     AXI4-Lite write address channel
   ``s_axi_awready``      out    1     axi_clk     South
   ``s_axi_awaddr``       in     14    axi_clk     South     Byte address
   ``s_axi_wvalid``       in     1     axi_clk     South     Write data channel
   ``s_axi_wready``       out    1     axi_clk     South
   ``s_axi_wdata``        in     32    axi_clk     South
   ``s_axi_wstrb``        in     4     axi_clk     South
   ``s_axi_bvalid``       out    1     axi_clk     South     Write response channel
   ``s_axi_bready``       in     1     axi_clk     South
   ``s_axi_bresp``        out    2     axi_clk     South
   ``s_axi_arvalid``      in     1     axi_clk     South     Read address channel
   ``s_axi_arready``      out    1     axi_clk     South
   ``s_axi_araddr``       in     14    axi_clk     South     Byte address
   ``s_axi_rvalid``       out    1     axi_clk     South     Read data channel
   ``s_axi_rready``       in     1     axi_clk     South
   ``s_axi_rdata``        out    32    axi_clk     South
   ``s_axi_rresp``        out    2     axi_clk     South
   ``irq``                out    1     axi_clk     South     Level interrupt
   ``scan_enable``        in     1     clk         South     Scan shift enable
   ``scan_mode``          in     1     clk         South     Test mode: reset bypass, clock gates on
   ``scan_in``            in     8     clk         South     Scan chain inputs
   ``scan_out``           out    8     clk         South     Scan chain outputs
   =====================  =====  ====  ==========  ========  ==================================================

The port budgets of the specification's limits are 500 ps outside the block
for the vertex port, 560 ps for the state port, 625 ps for the output port and
1,100 ps of the 2,500 ps ``axi_clk`` period for AXI4-Lite. ``axi_clk_en`` and
the scan ports have half of their clock's period outside.


AXI4-Lite slave
---------------

The slave handles one transfer at a time. A write needs both its address and
its data. ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle
when both have been offered, and the response follows. A read is accepted with
``s_axi_arready`` and answered on the read channel. When a write and a read are
offered in the same cycle, the write is served first, so a read of the same
address returns the written value. A write counts as offered from the cycle
in which either its address or its data is offered, so a read waits while
half of a write has been offered. Addresses are byte addresses. Bits 1:0 are
ignored.

.. table:: Responses

   ========  ============================================================================
   BRESP,    When
   RRESP
   ========  ============================================================================
   OKAY      The access was performed. A write to a read-only register is ignored.
   SLVERR    A core register or the microcode while the core domain is in reset, the microcode
             while ``STATUS.RUNNING`` is 1, or a write to ``STRIDE``, ``LOOP_START`` or
             ``LOOP_END`` that is refused (see below). Nothing changes, and reads return 0.
   DECERR    An address that is not listed below. Nothing changes, and reads return 0.
   ========  ============================================================================


Registers
---------

``ID`` and ``AXI_STATUS`` are in the AXI domain and answer at all times. Every
other register and the microcode window are in the core domain, reached
through the request and acknowledge handshake. Bytes whose strobe is low keep
their value.

.. table:: Register map

   ===============  ============  ======  ===========================================================
   Address          Name          Access  Fields
   ===============  ============  ======  ===========================================================
   0x0000           ID            RO      ``0x4d47_4501``
   0x0004           AXI_STATUS    RO      bit 0 CORE_RESET: the core domain is in reset
   0x0010           CONFIG        RO      bits 3:0 LANES
   0x0014           CTRL          RW      bit 0 RUN
   0x0018           STATUS        RO/W1C  see below
   0x001c           IRQ_ENABLE    RW      bits 8, 9 and 16, as in STATUS
   0x0020           STRIDE        RW      bits 2:0, 1 to 4, reset value 1
   0x0024           LOOP_START    RW      bits 9:0, first word of the loop body
   0x0028           LOOP_END      RW      bits 9:0, last word of the loop body
   0x002c           VERTEX_COUNT  RO      Output records accepted at the output port since the core reset, wrapping
   0x2000 - 0x3ffc  MICROCODE     RW      Word ``i`` at ``0x2000 + 8i`` (bits 31:0) and ``0x2004 + 8i`` (bits 63:32)
   ===============  ============  ======  ===========================================================

The slave ignores address bits 1:0, so an unaligned address reaches the word
that holds it. Unused bits read 0. Every register resets to 0 except ``ID``, ``CONFIG`` and
``STRIDE``. ``LOOP_START`` and ``LOOP_END`` can be written only while
``STATUS.RUNNING`` is 0. ``STRIDE`` can be written only while
``STATUS.RUNNING`` is 0 and ``STATUS.INPUT_EMPTY`` is 1, and only with a value
from 1 to 4 in bits 2:0 after the strobes are applied. Bits 31:3 are
ignored.

.. table:: STATUS

   ===  ==============  ======  ==============================================================
   Bit  Name            Access  Meaning
   ===  ==============  ======  ==============================================================
   0    RUNNING         RO      CTRL.RUN is 1, or the sequencer has not yet stopped since RUN was cleared
   1    INPUT_EMPTY     RO      The input buffers hold no beat
   2    OUTPUT_EMPTY    RO      No record is waiting to leave
   8    WRITE_CONFLICT  W1C     An SFU result was dropped because W wrote on the same edge
   9    SFU_OVERLAP     W1C     An SFU word was dropped because the SFU was still busy
   16   DRAW_DONE       W1C     A record with ``out_last`` was accepted at the output port
   ===  ==============  ======  ==============================================================

A sticky bit is cleared by writing 1 to it. When it is set and cleared on the
same edge, it stays set. ``irq`` is high while any sticky bit of STATUS and its
bit in IRQ_ENABLE are both 1. It is registered in the AXI domain, so it follows
STATUS within two ``axi_clk`` cycles.


Where requests meet
-------------------

.. table:: Outcomes of simultaneous requests

   ==============================================  ===========================================================
   Case                                            Outcome
   ==============================================  ===========================================================
   AXI read and write offered together             The write is served first, then the read
   AXI access to the microcode while running       SLVERR, nothing changes
   AXI write of CTRL while a draw is in progress   Takes effect at once. Clearing RUN stops at the next iteration boundary
   AXI write of a W1C bit as the bit is set        The bit stays set
   Core register access during a core reset        SLVERR, nothing changes. An access that the core
                                                   acknowledged on or before the reset's first ``clk`` edge
                                                   completes with its own response (:doc:`specification`,
                                                   "Clocks, resets and modes")
   ``STRIDE`` write and a vertex beat              Either SLVERR, with the beat read at the old stride, or
                                                   OKAY, with the beat read at the new one
   ``st_last`` and a draw's first vertex beat      The commit applies to the draw that this beat starts
   on one edge
   ``st_last`` during a draw                       The commit applies to the next draw that starts. The banks
                                                   swap before its first batch issues
   A state beat while a commit waits for its swap  Not accepted: ``st_ready`` is low
   SFU write and a W write on one edge             W is written, the SFU result is dropped, WRITE_CONFLICT is set
   Two SFU words fewer than LANES words apart      The second is dropped, SFU_OVERLAP is set
   A handshake on the edge a reset asserts         Not taken: the ready output is already low
   A transfer in the first cycle after a reset     Waits until the ready output rises, then is taken
   ends
   ==============================================  ===========================================================
