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

The spare cell plan of release 2.1 (specification, section Spare Cells) was
reviewed by one reader with the requirements and the plan alone, who worked
a fix at the far corner of the die, a fix that needs a flop, a spare under a
strap and a fix that needs more gates of one kind than a group holds.
Findings S-1 to S-12 are that review's. Where a finding led to no test, the
last column says so.

The revised testbench was reviewed by one reader with the requirements, the
specification and the bench alone, who looked for ways that a run could pass
without checking and planted each case in a scratch copy. Findings TB-1 to
TB-5 are that review's. TB-4 is open.

The compact floorplan of release 3.0 (specification, section Compact
Outline) was reviewed before any layout by one reader with the requirements,
the specification, the plan and the survey of the routed 1.1 database alone,
who worked the pins against the edge, the macros and channels against the
height, the tracks for the bank buses at cuts through the centre's ends and
the inner state columns, the hold buffers at the macro pins, the drop at the
new strap count, the spare reach and the scan chains, and stopped with four
serious findings. Findings C-1 to C-4 are the serious ones, C-5 to C-9 the
minor ones.

The kept flags of the flow-state unit (specification, sections Flow-state
word, Aging and State pipeline) were reviewed after their first RTL by one
reader with the requirements and those sections alone, who worked operations
on a kept entry at each slot distance from another on the same entry, the
edges around a core reset, reads and writes of kept words, frames that are
not judged, refused, replayed and policed, ``NOW`` wrapping and the sweep's
first pass with and without ``AGE_ENABLE``. Findings K-1 and K-2 are serious,
K-3 to K-7 minor.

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
     - Sign-off computes the workload's power and the static drop at SS, 0.63 V, with each macro at its typical Liberty power plus the requirements' figure for its kind, against 18.9 mV per rail (specification, section Budget).
     - sign-off ``power`` and ``ir`` at SS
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
   * - S-1
     - The plan gave the x pitch as 70 sites. 30.24 um is 560 sites of 0.054 um, and a pitch of 70 sites would place about 7,000 spares.
     - low
     - The plan gives the pitches in um. The stage reads them in um and places 49 groups.
     - the stage's own count, which fails above 1,046 spare cells
   * - S-2
     - The detour formula takes an X2 spare on the way out, but 8 of the 12 kinds are x1. Through an x1 spare a 32 um detour costs 77 ps, not 59 ps.
     - high
     - The plan gives both drives (1.66 d and 2.21 d), a detour budget of 70 ps beside the 100 ps that all but 68 endpoints keep, and the distances that it allows (37 um through an X2 spare, 31 um through an x1 one).
     - the stage's reach check (farthest logic cell 28.6 um from a group's centre, seen failing at 57.2 um); the 2.1 fix, whose X2 gates lie 15 to 20 um from their flops; ``make spare-detour-trial``, a study of 37 INVx1 pairs 8 to 27 um from their flops: the loss exceeds the wire term by 25 ps on average and by up to 61 ps, so the x1 bound holds on average only, which the plan now states
   * - S-3
     - The cells beside the north macros (the banks' clock gates and the hold buffers of the macro pins) lie up to 57 um from a group, and the plan's spare buffer midway cannot exist, since every spare sits in a group.
     - med.
     - The stage counts these cells apart and reports their worst distance. The plan states that a fix there costs about 113 ps of detour and needs a new base.
     - the stage's report line; not carried by the base
   * - S-4
     - A fix that needs a flop must reach a leaf of the right clock, loads that leaf and moves hold on its sinks, and the spare flop has no reset pin.
     - med.
     - The plan states that the block resets synchronously, so an AND2x2 or OR2x2 in front of D gives any reset value, and that the fix connects CLK to the nearest leaf of the right clock. The flop stays out of the clock tree in the base.
     - ``make spare-flop-trial``: on a copy of the base every spare flop is clocked from the nearest leaf of ``clk`` (1.2 to 64.3 um from its driver) with D from its QN through the group's INVx1; setup stays +51.2 ps, hold falls from +13.1 to +9.4 ps, no slew over 320 ps and no marker. Seen failing with the farthest leaves (hold -5.3 ps, 49 slews over, ``make spare-flop-trial-bad``)
   * - S-5
     - A spare flop used in a fix stays out of the scan chains, and the unused spares' faults cannot be tested.
     - low
     - The plan states both, and that the fix must state its coverage loss.
     - not covered: the block has no pattern set (an open item of the release)
   * - S-6
     - Pins of a spare under the straps or beside the followpin vias may be hard to reach, and the base routes only the tie nets, so a blocked output is found only when a fix needs it.
     - med.
     - None to the plan. A test routes every pin of every spare on a copy of the base.
     - ``make spare-access``: each spare drives the inputs of its kind in the next group, 784 nets on 2,401 pins routed with 0 markers; seen failing with one group covered on M1 to M3 (140 markers, ``make spare-access-bad``)
   * - S-7
     - Five two-input gates near one register need more than one group, and at a core corner only one group lies within 32 um.
     - med.
     - None to the plan: a group holds two each of NAND2, NOR2, AND2 and OR2, and AOI21 or AO22 with one input low stand in for more.
     - the 2.1 fix, which took four OR2x2 and one AND2x2 from two groups 15.4 to 19.8 um from their flops
   * - S-8
     - One TIELOx1 drives the 37 inputs of its group on a dont_touch net, which no repair can split.
     - low
     - None: no limit of the block bounds a tie's fanout, and the tie net carries no transition.
     - sign-off ``timing`` (electrical limits) on the base and on 2.1
   * - S-9
     - The flop was left free, so legalization could move it out of its group, and the reach check assumes whole groups.
     - med.
     - Every spare is fixed in place (FIRM), and only the flop stays off dont_touch.
     - sign-off ``placement`` on the base; 2.1's frozen check (``base_layers``) against the base
   * - S-10
     - The base netlist holds 49 flops with no register of the RTL, which the equivalence and structure checks must accept.
     - med.
     - None to the plan.
     - sign-off ``equiv``, ``rtl`` and ``structure`` on the base and on 2.1
   * - S-11
     - Long new wires of a fix end on small gate inputs, and a metal fix cannot add a diode.
     - low
     - The plan states that only a change of layer can repair them. The fix checks antennas after routing and repairs by jumpers only.
     - the 2.1 fix (0 antenna violations); sign-off ``antenna`` (the kit has no antenna rules)
   * - S-12
     - The 68 endpoints under 100 ps are 2.0's, and the base is legalized, clocked and routed again.
     - low
     - The base's endpoints are counted again by the same dump. The base has 263 endpoints under 100 ps (worst 51.2 ps in the flow's dump, +58.6 ps at sign-off), 109 of them in the flow-state loop, and the plan says so.
     - ``make spare-paths`` on the base (R28c)
   * - TB-1
     - ``apb_pready`` high for the two ``pclk`` cycles after ``presetn`` rises, outside any access (``(ready | apb_reset) & port_reset_n``). Every run passes, because the bench checks ``apb_pready`` only while ``presetn`` is low, although its notes state the same rule as for ``rst_n``.
     - med.
     - The bench fails when ``apb_pready`` is not 0 at either of the first two ``pclk`` edges after ``presetn`` rises. ``apb_pready`` outside an access phase is left free, as APB allows.
     - planted fault ``ready_after_reset`` of each release (run ``short``)
   * - TB-2
     - An APB read record with mask 0, or a line too short to hold its mask, matches any read data and counts as checked. ``mixed`` with every read set to a wrong value and mask 0 passes.
     - med.
     - At load the bench fails a read, alternative, capture or compare record with mask 0 unless it expects ``apb_pslverr``. A short line reads as mask 0 and is caught the same way. Record widths are not checked otherwise.
     - planted fault ``read_mask_zero`` of each release (run ``mixed``)
   * - TB-3
     - The resets performed are never compared with the count that the generator wrote. ``resets`` with 10 injected core resets left out prints 143 against 153 and passes.
     - med.
     - The end-of-run accounting requires the resets applied to equal the count.
     - planted fault ``reset_not_applied`` of each release (run ``resets``)
   * - TB-4
     - Frames lost to a reset have no bound. In ``resets`` 326 to 465 of the 1,241 egress entries are lost over seeds 1 to 5, and a frame with a ``tvalid`` gap in its window is never required to leave before a reset.
     - low
     - Open. The generator would have to write the frames that a reset may take, which its model does not track.
     - none (Vouzela-FW Runs, section 31)
   * - TB-5
     - ``+core_reset_cycles=3`` is accepted and ``mixed`` passes with a 3-cycle power-up reset, although the notes say a length below 4 stops the run.
     - low
     - Lengths below 4 need ``+below_minimum``, which only the power-up reset study passes.
     - a run of ``mixed`` with ``+core_reset_cycles=3`` stops at load (Vouzela-FW Runs, section 31)
   * - C-1
     - The core M6 pattern counts from the south edge, so on 3.0's core its last VDD stripe lies 8.4 um inside the north edge and the north strap ends carry VDD alone that far, the fault that cost 11 mV in R15. A linear estimate from R15 and R17/R19 puts the state bank's VDD drop at about 23.5 mV against the 21 mV limit, and the plan's 17.5 mV left it out.
     - high
     - The grid adds a VDD stripe 0.513 um inside the north core edge, with the extra VSS stripe 0.639 um below it, whenever the pattern ends more than 1.5 um short of that edge (not in 1.0, 0.84 um). The drop forecast is redone with the feed region at both edges. Sign-off measures the drop at SS, 0.63 V (specification, section Budget).
     - floorplan check: each rail's outermost M6 stripe within 1.5 um of each core edge; sign-off's drop on the routed layout
   * - C-2
     - The bank buses cross the inner state columns through a corridor 16.8 um tall above the band (1.1: 30.6 um). 1.1's 1,656 crossings above 30 um at the east inner column meet about 1,665 tracks of router capacity in 3.0 (99%, against 70%), and M6 under the column is over 100%. The plan forecast overflow in the centre only.
     - high
     - The plan derives the crossing at the inner columns, names it as the likeliest overflow, and judges the first global route there: each inner-column cut within 90% of adjusted capacity on M2, M4 and M6, and no overflow. A fallback floorplan, with the state columns standing on the band top, is named in advance.
     - ``scripts/guide_cuts.py`` on the first global route (1.0's route reads 86% at worst, and it fails at a 50% bound); run record of the floorplan trial
   * - C-3
     - The band table placed 7,060 of the 7,960 um2 of cells. 1.1 has 905 um2 under and beside the state columns (the table allotted 150) and 583 um2 in the corners and gaps that vanish, and the stream band's placeable area included the slices' soft channels (3,991 um2 without them, so 39% and not 35%).
     - med.
     - The table assigns every 1.1 cell to the band of 3.0 that takes its place, without the soft channels: centre 58 to 62%, stream band 39%. Global placement aims at 0.60.
     - density by band of the first placement against the table (survey of the compact layout), in the trial's run record
   * - C-4
     - The x1 bound held only for endpoints with 150 ps or more (780 endpoints below that in 1.1), the stage's 32 um to a group's centre allows a 34.9 um x1 detour (145 ps, not 137), channel cells were not checked after the tree and the repairs, which add them, and the stage allowed 1,000 spares against 2% of 1.1's cells (971).
     - med.
     - The reach is given as a function of slack from the study's worst case, nine more groups stand in the centre where the tight endpoints lie (x1 reach 17.2 um, 101 ps there), the limit is 971 cells, the bound counts the x1 cells' place in the group, and the final layout is checked for every cell. A fix on an endpoint under about 100 ps must be made off its path, and the plan says so.
     - spare stage log (groups, cells, farthest cell); ``scripts/spare_reach.py`` on the final layout, which fails on 2.1's (66 cells beyond 32 um)
   * - C-5
     - The plan said the bank buses get shorter by a tenth. For logic between K1 and K2 the key banks' pin edges lie 479 um away in sum, 3.8% more than in 1.1, and only the policy banks' shorten (-25%).
     - low
     - The argument is corrected, with K2 26 um farther from the die centre on the bank of the worst key read (+201 ps).
     - bus groups of the compact layout's survey
   * - C-6
     - 434 rows and 682 sites give a die of 296.784 x 119.34 um (35,418 um2, ratio 2.487), larger and 0.27 um taller than the planned 433 x 683.
     - low
     - The outline is 434 rows and 682 sites, since height is the scarce dimension.
     - floorplan check: ratio and utilization
   * - C-7
     - The cut of the M6 band to 21.6 um was justified by a 19.5% share, but the counting rule gives 18.9% with 25.9 um, and the effect on the slices' drop was not given.
     - low
     - The shares are given by the rule (18.3% with the north stripes), and the stripes removed lie above the slices, the smallest part of 1.1's drop.
     - strap shares of the grid; sign-off's drop
   * - C-8
     - The spare count was given as about 860 and about 770.
     - low
     - One count from the groups: 920 cells.
     - spare stage log
   * - C-9
     - The pin span subtracts two pin channels at the core edges, where none lies.
     - low
     - The derivation states the flow's rule as it is (the core edge less 5.4 um at each end), which gives the same 0.432 um pitch.
     - floorplan check: south pin pitch
   * - K-1
     - The plan did not say when an operation reads the kept flag. With the flag taken at the slot edge, a frame that passes and a sweep visit one slot later on the same entry close the connection that the frame has just renewed, and two frames two slots apart roll the window twice.
     - high
     - The flag is read with the register file's data, and a state taken from the bypass is never kept, since its write-back cleared the flag. The RTL already read it so; the specification now says it.
     - run ``kept_state``: a pair of frames two slots apart on a kept word, and a frame in the slot before the sweep's visit of its kept connection
   * - K-2
     - A read of a kept word returned its pre-reset ticks. Software that reads it and writes it back with ``LAST_VALID`` cleared installs a window start that reads as 88 ticks old, and the flow is dropped with code 3 for the rest of its window.
     - high
     - A read of a kept word returns both tick fields as ``NOW - 1024``, the view that every other operation takes, and leaves the entry kept.
     - run ``kept_state``: a kept word read, written back with ``LAST_VALID`` clear, and its frame passed with code 0
   * - K-3
     - The bypass was said to hold the states written at the last two edges, without saying what a stage holds after an edge with no write-back or after a reset. Read as loaded every slot and reset to index 0, the sweep's first visit of entry 0 takes an all-zero state.
     - low
     - Each bypass stage is valid only after a write-back, and a core reset clears both.
     - run ``resets``: entry 0 after a reset, and the reset edge on one entry of each bank
   * - K-4
     - "Idle past every timeout, for frames as for sweep visits" could be read as a frame treating a kept open entry as closed.
     - low
     - The window has expired for every operation, only a sweep visit tests idleness, and frames make no idle test.
     - run ``kept_state``: a frame on a kept open connection in the slot before its visit, which leaves it open, and frames after the first visit, refused with code 5
   * - K-5
     - "1,024 or more ticks old" gave no value, so a timeout above 1,024 could be read two ways.
     - low
     - The tick fields read as ``NOW - 1024``, and ``P.WINDOW`` and ``AGE_TIMEOUT`` are at most 1,023.
     - no test needed: both fields are 10 bits wide
   * - K-6
     - The frame update says a refused frame leaves the state unchanged, while the kept word's write-back pins its ticks.
     - low
     - The frame update refers to the kept words of the aging section.
     - no test of a refused frame on a kept word; the pinned write-back is checked after passed and replayed frames in run ``kept_state``
   * - K-7
     - The state slots were given for frames of two beats or more, leaving a one-beat frame open.
     - low
     - A one-beat frame takes no state slot, as the one-beat frames section says.
     - run ``short``
