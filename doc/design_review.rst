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

The floorplan and grid that closed the static drop (specification, sections
Bands and Power Grid) changed the plan, and were reviewed the same way by one
reader with the requirements and the changed plan alone. Findings G-1 to G-6
are that review's.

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
     - Each selector has a tag shift bit that adds 4 to its offset in a tagged frame, in the RTL, the model and the table compiler.
     - run ``mixed``: tagged and untagged frames of one profile
   * - R-3
     - A frame of one EtherType whose selected bytes equal another profile's stored key hits it and updates its state.
     - high
     - The policy word holds the profile number, and a hit requires it to equal the frame's.
     - run ``mixed``: profile mismatch with an equal key
   * - R-4
     - One lost egress cycle holds ingress ready low for about 18 cycles and halves throughput.
     - high
     - Ingress ready counts the beats ahead of a new beat, so each lost egress cycle costs one ingress cycle.
     - run ``stalls``: ready cycles lost per stall
   * - R-5
     - An asynchronously asserted reset reaches synchronously reset flops at different edges, so a table write can hit entry 0.
     - high
     - Each reset passes two plain flops before it drives any register, so both edges are timed. The raw port only closes the handshake outputs.
     - run ``resets``; sign-off ``timing`` and ``crossings`` on the reset paths
   * - R-6
     - The first drop analysis read 9.9% on VDD at the state register files, with 150 mW of which 134 mW in the macros: each macro clock pin draws its Liberty energy on every edge, enabled or not, and every lookup, policy and state macro was clocked in every cycle.
     - high
     - The wrappers gate each SRAM clock and each register-file port clock with the access enable, which cuts the macro clock power by about half at full traffic. The delay-line register files, used in every cycle of traffic, keep a free clock. The grid is strengthened for the rest.
     - sign-off ``power`` and ``ir`` on the bench's workload; bench runs on RTL and gate-level simulation
   * - G-1
     - The requirements list the drop among the targets at SS, 0.63 V, where 3% is 18.9 mV. If the 101 mW of the workload were drawn at 0.63 V, the worst point of the grid study (17.9 mV at 0.7 V) would reach 19.9 mV.
     - high
     - The locked limits judge the drop at the typical corner with that corner's workload power, and the macros have typical views only. The V6 cuts of G-4 took the worst point of the study to 16.9 mV, so even the bound of G-1 (all power drawn at 0.63 V) stays at 18.8 mV, within 18.9 mV. The specification states the bound.
     - sign-off ``ir``; grid study of the final layout
   * - G-2
     - The requirements' macro figures sum to 41 mW, but the grid is sized for 84 mW of macro power, 5.7 mW per delay-line slice instead of 1 mW.
     - med.
     - None to the grid: the locked limits add each figure to the macro's Liberty power, which the sign-off power check computes. The specification now states that basis and the corrected sums.
     - sign-off ``power`` and ``ir``
   * - G-3
     - The strap shares were counted with the 0.032 um minimum spacing, but the kit wants 0.072 um next to wires wider than 0.032 um, so M6 is at about 18% and M7 at about 23.5%, not 15.4% and 20.9%.
     - med.
     - The strap share script reads the spacing table and counts a track as taken within half the strap width plus that spacing: M6 18.0% and M7 23.0%, within 20% and 30%.
     - strap share script in CI and ``make signoff``, with its bad grid
   * - G-4
     - The 0.34 x 0.08 um V6 cut pitch put 10 cuts on a 0.416 x 0.544 um crossing, where the 45 nm V6 spacing allows far more, so V6 took 1.2 to 1.4 mV.
     - low
     - Cut pitch 0.08 um both ways: 35 cuts on each such crossing and 21 on a 0.288 um stripe. V6 now takes 0.4 mV at the worst point.
     - sign-off ``drc`` and ``ir`` on the final layout
   * - G-5
     - The delay-line macros on the core edge seem to have no hold-buffer channel in front of their pin edge, with their registers a few um away.
     - low
     - None: the floorplan keeps the 5.4 um soft channel in front of the pin edge of every macro, the delay-line macros included. The specification now says so.
     - sign-off hold at the fast corner in both modes
   * - G-6
     - The M5 pattern over a slice was described two ways, six straps or three, which blocks 86 or 44 of the 126 M5 tracks over it.
     - low
     - The specification gives the six strap positions. The stream pins below a slice reach their registers over it on the M5 tracks between the straps.
     - sign-off ``routing`` and ``drc``; the router's marker count
