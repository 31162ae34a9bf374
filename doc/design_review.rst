.. ----------------------------------------------------------------------------
.. design_review.rst  review findings on the plan and their cover
.. ----------------------------------------------------------------------------

==========================
Vouzela-FW Design Review
==========================

The plan was reviewed before design work by working concrete cases through
it: traffic through every unit, limits, errors and mode changes, and the
budgets recomputed. A second reading of the plan against the requirements
added five more cases. Each finding below was shown with a failing case and
led to the fix given, which the specification now states. The last column
names the testbench run, check or flow step that covers it (testbench runs are
described in the testbench's own notes).

1 Findings
==========

The table lists each finding with its severity.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 64-byte frames at full rate and a 14-cycle egress stall. Ingress keeps accepting on credit and the backlog never drains, so every later frame takes 32 cycles.
     - high
     - Ingress ready falls while a new beat would leave late or the line is full, so every frame accepted while egress is ready leaves at the fixed delay.
     - run ``stalls``: latency of every frame accepted after each stall of 1 to 20 cycles
   * - DR-2
     - A 6-cycle ``tvalid`` gap inside the window makes the verdict reach the FIFO after the first beat's release, and every later frame takes the previous verdict.
     - high
     - A first beat leaves at the later of its due edge and the arrival of its own verdict. The 20-cycle bound is stated for windows without gaps.
     - run ``gaps``: random gaps inside and outside the window, every verdict against the model
   * - DR-3
     - The edge table was one edge short: 19 cycles at 128 bytes and 20 at 160 with no reserve.
     - med.
     - Delay-line read moved to edge 16: 18 cycles at 128 bytes, 19 at 160, edges 14 and 15 spare.
     - ``FIGURE latency_cycles`` of run ``workload``; one run at 160 bytes
   * - DR-4
     - Four 46-bit macros under lanes 0 to 15 and three under 16 to 31 leave the east half 6 bits short.
     - med.
     - DL3 sits at the centre and holds lanes 15 to 17, ``tlast`` and ``tuser``.
     - run ``walk``: a one through every bit of every lane; floorplan check of macro positions
   * - DR-5
     - A synchronously reset ``tready`` still drives 1 at the edge after reset asserts, and a beat enters logic in reset.
     - med.
     - The handshake outputs are ANDed with the raw reset port and reopen after the internal reset.
     - run ``resets``: no transfer while a reset is low, checked in every cycle
   * - DR-6
     - A key write is performed, then ``rst_n`` clears the acknowledge and the access ends in error although the key changed.
     - med.
     - The acknowledge side is cleared by the handshake only, and the response says whether the access was performed.
     - run ``resets``: ``rst_n`` in each cycle of an APB write and read, response against the table read back
   * - DR-7
     - In shift mode a ``pclk`` to ``clk`` chain hop fails hold by the tree skew.
     - med.
     - A lockup latch of the launching clock on every hop between the domains.
     - ``shift`` mode hold at the fast corner; scan shift simulation of every chain
   * - DR-8
     - A strap fed only at its ends drops 26 mV at its middle, over the 21 mV limit.
     - high
     - Supply pins are the M7 strap ends; M5 adds vertical conductance over the macro row.
     - sign-off ``ir`` with the pins at the strap ends; strap share script
   * - DR-9
     - Port registers held to 30 ps of spread can sit 70 ps from the mean that sign-off uses.
     - med.
     - Every port register within 40 ps of the mean arrival of all ``clk`` sinks.
     - sign-off ``clocks``; own skew script on the final layout
   * - R-1
     - A long frame stops after beat 1. Beat 0 becomes overdue without a verdict, ready falls, beat 2 is refused and the stream hangs.
     - high
     - A beat counts against ingress ready only by the beats ahead of it, so an incomplete window never holds ready low.
     - run ``gaps``: 20-cycle gap after beat 1 of a long frame
   * - R-2
     - A tagged frame shares the untagged profile, but its fields lie four bytes later, so the key takes the wrong bytes.
     - high
     - Each selector has a tag shift bit run ``mixed``: tagged and untagged that adds 4 to its offset in a tagged frame, in the RTL, the model and the table compiler.
     - frames of one profile
   * - R-3
     - A frame of one EtherType whose selected bytes equal another profile's stored key hits it and updates its state.
     - high
     - The policy word holds the profile run ``mixed``: profile mismatch frame number, and a hit requires it to equal the frame's.
     - with an equal key
   * - R-4
     - One lost egress cycle holds ingress ready low for about 18 cycles and halves throughput.
     - high
     - Ingress ready counts the beats ahead of a new beat, so each lost stall egress cycle costs one ingress cycle.
     - run ``stalls``: ready cycles lost per
   * - R-5
     - An asynchronously asserted reset reaches synchronously reset flops at different edges, so a table write can hit entry 0.
     - high
     - Each reset passes two plain flops run ``resets``; sign-off ``timing`` before it drives any register, so and ``crossings`` on the reset paths both edges are timed. The raw port only closes the handshake outputs.
     -
   * - R-6
     - The first drop analysis read 9.9% on VDD at the state register files, with 150 mW of which 134 mW in the macros: each macro clock pin draws its Liberty energy on every edge, enabled or not, and every lookup, policy and state macro was clocked in every cycle.
     - high
     - The wrappers gate each SRAM clock and each register-file port clock with the access enable, which cuts the macro clock power by about half at full traffic. The delay-line register files, used in every cycle of traffic, keep a free clock. The grid is strengthened for the rest.
     - sign-off ``power`` and ``ir`` on the bench's workload; bench runs on RTL and gate-level simulation

