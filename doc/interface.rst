.. ----------------------------------------------------------------------------
.. interface.rst  Vouzela-FW ports, registers and ordering rules
.. ----------------------------------------------------------------------------

=============================
Vouzela-FW Interface
=============================

1 Ports
=======

All stream ports are on the south edge and all others on the north edge. The
table below lists them by interface.

======================= ===== ====== ====== ==================================
Port                    Dir   Width  Clock  Description
======================= ===== ====== ====== ==================================
``clk``                 in    1      ---    core clock, 850 MHz
``rst_n``               in    1      async  core reset, active low
``pclk``                in    1      ---    APB clock, 100 MHz
``presetn``             in    1      async  APB reset, active low
``s_axis_tdata``        in    256    clk    ingress data
``s_axis_tkeep``        in    32     clk    ingress byte enables
``s_axis_tlast``        in    1      clk    ingress last beat
``s_axis_tuser``        in    11     clk    source port and class
``s_axis_tvalid``       in    1      clk    ingress valid
``s_axis_tready``       out   1      clk    ingress ready
``m_axis_tdata``        out   256    clk    egress data
``m_axis_tkeep``        out   32     clk    egress byte enables
``m_axis_tlast``        out   1      clk    egress last beat
``m_axis_tuser``        out   32     clk    source and verdict
``m_axis_tvalid``       out   1      clk    egress valid
``m_axis_tready``       in    1      clk    egress ready
``apb_psel``            in    1      pclk   select
``apb_penable``         in    1      pclk   enable
``apb_pwrite``          in    1      pclk   direction
``apb_paddr``           in    16     pclk   byte address
``apb_pwdata``          in    32     pclk   write data
``apb_prdata``          out   32     pclk   read data
``apb_pready``          out   1      pclk   ready
``apb_pslverr``         out   1      pclk   error
``scan_en``             in    1      ---    scan shift enable
``test_mode``           in    1      ---    test mode
``scan_in``             in    16     ---    scan chain inputs
``scan_out``            out   16     ---    scan chain outputs
======================= ===== ====== ====== ==================================

The stream ports follow AXI4-Stream. A beat transfers at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is
high it stays high, with its beat unchanged, until the beat transfers or
``rst_n`` asserts. The APB port follows APB with wait states and error response.

2 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses. Fields not listed
read as zero and ignore writes. An access to an unlisted address ends with
``apb_pslverr``, reads zero and has no effect. A write to an RO register ends
without ``apb_pslverr`` and has no effect. Byte strobes are not used. The
reset values apply after ``rst_n``.

2.1 Register map
----------------

=============== ================= ==== ========== ====================================
Address         Name              Type Reset      Description
=============== ================= ==== ========== ====================================
0x0000          ``ID``            RO   0x56465701 block identifier
0x0004          ``CTRL``          RW   0          enables
0x000C          ``HASH_SEED``     RW   0          hash seed
0x0010          ``TIME_PRESCALE`` RW   849        cycles per tick, minus one
0x0014          ``AGE_TIMEOUT``   RW   1023       idle ticks before closing
0x0018          ``TIME_NOW``      RO   0          current tick
0x001C          ``AGE_POINTER``   RO   0          next entry of the sweep
0x0020          ``TABLE_CMD``     RW   0          table operation
0x0030          ``STAGE0``        RW   0          staging bits 31:0
0x0034          ``STAGE1``        RW   0          staging bits 63:32
0x0038          ``STAGE2``        RW   0          staging bits 95:64
0x003C          ``STAGE3``        RW   0          staging bits 127:96
0x0100+0x80p    ``MATCH[p]``      RW   0          profile p EtherType, p = 0..7
0x0104+0x80p+4s ``SEL[p][s]``     RW   0          selector s of profile p, s = 0..19
0x0500+4c       ``COUNT[c]``      RC   0          frames with verdict code c, c = 0..7
0x0520          ``AGED``          RC   0          connections closed by aging
=============== ================= ==== ========== ====================================

RC registers read their value and clear on any write.

2.2 Fields
----------

The fields of the registers that hold more than one value are given below.

================= ===== ============== ================================================================================
Register          Bits  Field          Description
================= ===== ============== ================================================================================
``CTRL``          0     ``ENABLE``     judge frames, else drop every frame of two beats or more with code 7
``CTRL``          1     ``MONITOR``    forward frames with codes 1 to 5
``CTRL``          2     ``AGE_ENABLE`` close idle connections at sweep visits
``HASH_SEED``     19:0  ``SEED``       seed of the hash
``TIME_PRESCALE`` 15:0  ``PRESCALE``   a tick every PRESCALE + 1 cycles; 1 us at reset for 850 MHz, write 999 for 1 GHz
``AGE_TIMEOUT``   9:0   ``TIMEOUT``    idle ticks before an open connection is closed
``TIME_NOW``      10:0  ``NOW``        tick count
``AGE_POINTER``   9:0   ``ENTRY``      next entry of the sweep
``TABLE_CMD``     9:0   ``INDEX``      entry, or displacement word in bits 7:0
``TABLE_CMD``     17:16 ``TABLE``      0 displacement, 1 key, 2 policy, 3 flow state
``TABLE_CMD``     31    ``WRITE``      1 staging to table, 0 table to staging
``MATCH[p]``      15:0  ``ETHERTYPE``  EtherType that selects p
``MATCH[p]``      16    ``VALID``      profile in use
``SEL[p][s]``     7:0   ``OFFSET``     byte offset in the window
``SEL[p][s]``     8     ``TAG_SHIFT``  add 4 to the offset when tagged
``SEL[p][s]``     23:16 ``MASK``       mask of the selected byte
================= ===== ============== ================================================================================

A key uses all 128 staging bits, a policy or state word ``STAGE0`` and
``STAGE1``, and a displacement word ``STAGE0`` and ``STAGE1`` (four 16-bit
displacements). A read of a 64-bit word fills ``STAGE0`` and ``STAGE1`` and leaves ``STAGE2`` and
``STAGE3`` unchanged. A read of ``TABLE_CMD`` returns the last command written.
``AGE_POINTER`` advances by one, modulo 1,024, with each aging operation, so
one sweep visits every entry once. The sweep runs in every free state slot,
whatever ``CTRL.AGE_ENABLE`` is, which only decides whether it closes idle
connections.

3 Meeting Requests
==================

Requests can meet on one register, table word or resource. The outcome of
each case is given below. "Order free" means either order may occur and the
result is that of one order or the other, never a mix.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Frame and frame on one state entry
     - One to a slot, at least two cycles apart. The second sees the first's result through the bypass.
   * - Frame and aging on one state entry, one or two cycles apart
     - Order free, by slot. Either result follows the rules of a single operation on the state that the earlier one left.
   * - Frame and APB write on one state entry
     - Order free, by slot. The frame is judged on the state before or after the write. A write after the frame replaces the frame's result.
   * - Frame and APB read on one state entry
     - Order free, by slot. The read returns the state before or after the frame's update.
   * - Aging and APB operation on one state entry
     - Order free, by slot.
   * - APB write to a key, policy or displacement word that a lookup is reading
     - The table engine writes in a cycle in which no lookup reads that table. A lookup that reads later sees the new word, and one that read earlier the old.
   * - Key and policy of one entry changed during traffic
     - Written separately. Clear ``VALID`` first, so that no frame hits on a half-changed entry.
   * - Counter read and increment in one cycle
     - The read returns the value before the increment. The increment is kept.
   * - Counter clear and increment in one cycle
     - The counter reads 1 afterwards.
   * - Profile or seed write during a frame's window
     - Each written profile register is seen old or new by a frame in its window. The frame uses ``HASH_SEED`` as it is at the edge that registers its bucket and base (specification, section Hash).
   * - ``CTRL`` write during traffic
     - Applies to each frame whose verdict is formed after the write.
   * - ``rst_n`` during an APB access
     - Performed before ``rst_n``: completes without error. Reaching the core in reset: ends with ``apb_pslverr``, no effect. A table operation that the reset cuts before it is done ends with ``apb_pslverr`` and leaves the table word unchanged.
   * - ``rst_n`` during stream traffic
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once and no transfer completes while ``rst_n`` is low. The egress frame in progress ends without ``tlast``. Frames inside are lost. A frame's state update is written only if its write-back edge comes before the edge at which the core enters reset (the third ``clk`` edge with ``rst_n`` low), so a frame whose write-back falls on that edge or later leaves its entry unchanged.
   * - ``presetn`` during an APB access
     - ``apb_pready`` falls at once. The access is abandoned and its effect in the core, if it was performed, stays.
   * - ``presetn`` during stream traffic
     - No effect on the streams.
   * - One-beat frame
     - Counted in ``COUNT[6]`` and removed. It takes no lookup slot, and the frames around it keep their verdicts.
   * - ``s_axis_tvalid`` gap of g cycles inside the window
     - The frame's verdict is late by up to g cycles. Its first beat waits for it, and the frame and those behind it leave late.
   * - ``s_axis_tvalid`` gap outside the window
     - No effect on the verdict or the due edge.
   * - Egress stall of k cycles
     - Beats behind the stall leave late. Ingress ready falls for k cycles in a full stream, and frames accepted after that leave on time.

4 Reset Timing
==============

Each reset must stay asserted for the minimum given below, with both clocks
running. An access may start in the first cycle after a reset ends. The
handshake outputs stay low until the domain's internal reset has ended, two
cycles after the port rises, so such an access waits and then completes
normally. An APB access whose access phase is sampled less than 3 ``clk`` plus
4 ``pclk`` cycles after ``rst_n`` rises may end with ``apb_pslverr``, and then
has no effect.

=========== ================= ================================================
Reset       Minimum length    Ports closed at once
=========== ================= ================================================
``rst_n``   4 ``clk`` cycles  ``s_axis_tready``, ``m_axis_tvalid``
``presetn`` 4 ``pclk`` cycles ``apb_pready``
=========== ================= ================================================
