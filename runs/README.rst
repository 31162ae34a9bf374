.. ----------------------------------------------------------------------------
.. README.rst  table of runs and records of the runs that decided something
.. ----------------------------------------------------------------------------

==================
Vouzela-FW Runs
==================

1 Table of Runs
===============

Each run below was made with the flow at 8 threads, but for R16a to R16e at 4.
Setup is taken at the slow corner (SS, 5% OCV, 35 ps setup uncertainty) and
hold at the fast one (FF, 8 ps hold uncertainty). R01 to R03 have ideal
clocks, so no hold, overflow or DRC figure exists for them. From R04 on,
slacks are those of the router's own extraction after detailed routing where
the run got there, and of global routing otherwise. Overflow counts the tracks
over the derated capacity at the end of global routing, and DRC the detailed
router's markers. Areas are standard cells plus macros as synthesis reports
them up to R03, and the movable cells at global routing after that. R24 and
later runs time the core clock at 1.0 ns (the 1 GHz grade). R25's slacks
and area are those of its sign-off run.

==== ================================ =============== ========== ========= ====== ========= ===== ===========
Run  Change                           Stage reached   WNS (ps)   TNS (ps)  Hold   Overflow  DRC   Area (um2)
==== ================================ =============== ========== ========= ====== ========= ===== ===========
R01  first synthesis, 128-byte window synthesis       +1 (est.)  0         ---    ---       ---   16,962
R02  160-byte window                  synthesis       +1 (est.)  0         ---    ---       ---   17,438
R03  CI flow on a clean clone         global place    -7         -7        ---    ---       ---   ---
R03  same run, repair and legalize    detail place    +92        0         ---    ---       ---   ---
R04  clock tree, first route          route, ECO      +23        0         +9.1   6,000     28    7,479
R05  density 0.55, routability        global route    +25        0         +9.4   4,348     ---   7,472
R06  density 0.45                     global route    +15        0         +9.6   3,109     ---   7,504
R07  M2 reserve 0.35, upper 0.10      route           +10        0         +9.7   21        3,108 7,527
R08  register-file pins off M3        final           +82        0         +10.5  30        0     7,620
R09  both modes, pclk delay, ports    final           +91        0         +6.3   19        0     7,510
R10  gated macro clocks (new RTL)     sign-off        +59        0         +9.6   161       0     7,530
R11  crossings and latches listed     sign-off        +72        0         +8.9   161       0     7,639
R12  M2 reserve 0.15, upper 0.05      global route    +35        0         +10.8  69        ---   ---
R13a inner M7 pairs, slices under M7  final           +53 (GR)   0         +7.4   ---       0     ---
R13b edge M6 stripes, dense M6 on DL  final           +70 (GR)   0         +9.6   ---       0     ---
R13c edge M6 stripes, no DL grid      final           see R14    0         ---    ---       0     ---
R14  grid of R13c, whole sign-off     sign-off        +89        0         +9.1   4         0     7,565
R15  frozen outline, whole sign-off   sign-off        +63        0         +7.7   6         0     7,528
R16a slices on the core edge, band M6 final           +50        0         +8.7   2         0     ---
R16b R16a with slices at 10.8 um      final           +55        0         +9.0   11        0     ---
R16c R16a with M5 0.6 um              final           +59        0         +8.7   11        0     ---
R16d R16c with core M6 0.416 um       final           +81        0         +9.6   12        0     ---
R16e R16c with a third M7 strap       final           +40        0         +10.4  15        0     ---
R17  grid of R16d, power and drop     final, sign-off +81        0         +9.6   12        0     ---
R18  R17 from a clean build, whole    sign-off        +97        0         +7.2   12        0     7,561
R19  V6 cuts on a 0.08 um pitch       final           +81        0         ---    12        0     ---
R20  R19 from a clean build, whole    sign-off        +80        0         +4.9   14        0     7,553
R21  release 1.0, clean checkout      sign-off        +80        0         +4.9   14        0     7,553
R22  ECO 1 on R21, both releases      ECO, sign-off   +80        0         +4.9   ---       0     7,553
R23  release 1.1, clean checkout      sign-off        +80        0         +4.9   ---       0     7,553
R24  1.1 database timed at 1 GHz      timing only     -114       -47,299   ---    ---       ---   ---
R25  1 GHz grade, first layout        sign-off        +77        0         +8.1   38        0     7,735
==== ================================ =============== ========== ========= ====== ========= ===== ===========

2 R01 and R02: Cell Count and the Parse Window
==============================================

The first synthesis of the full RTL at the planned 128-byte window gave
32,281 cells, 7,693 of them registers, and an area of 16,961.5 um2 with the
24 macros (12,091 um2). The plan estimated 50,000 cells in 5,500 um2 with
scan. The window is the one parameter that may move the size, so the same RTL
was synthesized at 160 bytes, the top of its range:

======== ======== =========== ============= ===========================
Window   Cells    Registers   Area (um2)    Standard cells (um2)
======== ======== =========== ============= ===========================
128      32,281   7,693       16,961.5      4,870
160      35,319   7,952       17,437.7      5,347
======== ======== =========== ============= ===========================

The window was set to 160 bytes, the value nearest the planned count. The
count stays about 30% short of the plan at the end of the range, while the
standard-cell area is within 3% of the planned 5,500 um2: ASAP7's crossbar
and compare cells are larger than the plan assumed. Nothing was added to reach
the figure. The fixed delay becomes 19 cycles, which the bench's workload run
measures against the bound of 20. Both counts come from the synthesis
report's FLOW-040 line. A later synthesis of the final RTL gave 35,098 cells.

3 R03: First Placement at 1.176 ns
==================================

The CI flow ran from a clean clone: synthesis (35,098 cells, no SLVT), the
floorplan (319.7 x 128.0 um, ratio 2.50), scan swap of 7,942 flops, the grid,
timing-driven global placement, 16 chains of 496 to 497 flops with two lockup
latches, then repair and legalization. The five worst endpoints after
stitching all end on the 32-bit drop counters, fed from the verdict
register:

.. code-block:: text

   -6.98  u_flow_state.verdict_code[1] -> u_csr.g_counter[5].count[31]
    6.72  u_flow_state.verdict_code[1] -> u_csr.g_counter[1].count[31]
   14.74  u_flow_state.verdict_code[1] -> u_csr.g_counter[7].count[31]

Repair (resizing and 539 buffers) and legalization moved the worst slack to
+91.89 ps, with the state loop to the register-file write pins among the
worst:

.. code-block:: text

   91.89  u_flow_state.verdict_valid -> u_csr.g_counter[1].count[30]
   93.18  u_lookup.res_fresh[1]      -> state bank 6 wdata_in
   96.38  u_csr.access_addr[8]       -> u_csr.resp_rdata[7]

Placed utilization is 47.8% (48.0% after legalization), the strap shares are
7.1% of M6 and 10.8% of M7 tracks, and the placed netlist was proved equal to
the RTL. The placement shows the logic drawn to the centre of the die, where
the crossbar meets the table macros, while the stream band along the south
edge is sparse. The clock tree, hold at the fast corner, the shift mode and
routing were not run.

4 R04: Clock Tree and First Route
=================================

The clock tree was built at the slow corner with the clock wires priced on
M5, BUFx4 to BUFx16f cells and a skew limit of 30 ps. The tree builder had
put every macro on a tree of its own, so the 39 macro clock pins were taken
off before the tree and given a buffer each after it, fed from the net above
the nearest leaf buffer. Hung directly on a leaf, the far key bank was
clocked at 778 ps against 297 ps at its registers.

The first hold repair met 181 endpoints at -347 ps and stopped on its buffer
limit. The worst ones were the scan inputs:

.. code-block:: text

   -197.40  scan_in[5] -> u_csr.g_sel[28].sel_word[8]/SI   (FF, clock 195.7 ps)
   -105.49  apb_pwdata[16] -> u_apb_if.req_wdata[16]/D

The scan and APB ports were constrained against the ideal clock edge, while
the stream ports follow the mean arrival of the tree. Both were moved to
``at_mean_arrival`` in the two constraint files, which left the scan hops
between flops on different leaves as the main hold work (4,068 buffers). The
route then gave 6,000 tracks of overflow, mostly on M2, M4 and M6 across the
die centre, and the detailed router ended with 28 markers on M4, all at the
west pins of state banks 4, 5 and 7:

.. code-block:: text

   Lef58SpacingEndOfLine  net:_09129_ inst:u_flow_state.g_state_bank[5]   M4
   Lef58EolKeepOut        net:VSS net:net4712                            M4

Extraction refused the eight shorts among them, so the ECO stage could not
time the block.

5 R05 and R06: Spreading the Centre
===================================

The placement packs the crossbar, hash and lookup logic into the die centre
between the state-bank columns, while the areas under the key and policy
banks stay almost empty (layout picture of R04). The overflow map, summed
over 20 x 16 um tiles, had nearly all of it in the columns from 120 to 180 um.
Global placement was made routability driven and its density lowered from
0.62 to 0.55 (R05, 4,348 tracks), then to 0.45 (R06, 3,109 tracks). Setup at
global routing moved from +25 to +15 ps. The overflow left sat on the
horizontal layers only (M2 1,789, M4 708, M6 705), with M3, M5 and M7 under
a fifth full.

6 R07 and R08: Register-File Pins
=================================

R07 lowered the derated share to 0.35 on M2, 0.20 on M3 and 0.10 above,
which took the overflow to 21 tracks. The same run moved every macro so that
an M5 track crossed the middle of its first pin, and the router then left
3,108 markers, about 128 at each state bank. The register files have 24 nm
pins at their edge and M4 supply stripes 24 nm inside it, so a via on the pin
puts its M4 end against the stripe. On the clean west banks an M5 track runs
8 nm inside the pin centre and no M3 track crosses the pin; on the east banks
of R04 an M3 track passed 3 nm from the centre. R08 places every macro with
the west banks' phase, mirrored for the east side, and routed with no marker:

.. code-block:: text

   R04  28 markers   state banks 4, 5, 7 (east)
   R07  3,108        all eight banks
   R08  0

R08 reached the final views with +81.8 ps setup at SS and +10.5 ps hold at
FF on extracted wires. Its timing and layout sign-off failed three ways:

.. code-block:: text

   error rules: DRT-0233 V9 does not have any vias
   fail port_buffers: 53 ports meet logic with no buffer or pad between
   fail hold/shift/SS: -0.20868 ns, u_apb_if.req_addr[15] -> u_csr.access_addr[15]

7 R09: Shift Mode and Port Buffers
==================================

Shift mode runs both clocks in phase from their ports and times the APB
crossings. The pclk tree, three levels deep, reached its registers 221 ps
before the clk tree. The clock stage now adds buffers at the pclk root, one
at a time, until the mean arrivals at SS agree within half a buffer (eight
buffers, 19 ps late). The stages behind the tree load the shift constraints
in scenes of their own, so that hold repair sees both modes. Every switching
port gets a buffer before repair, and the cut technology file loses V9 and
Pad, which had no vias left. The global route is made again in full after
the repair round, and the M2 share was raised to 0.25 after the remaining
overflow sat at the delay-line pin edges with M2 under a third used.

The timing and layout sign-off of R09 passed slack, electrical, corners,
routing and power, and failed the drop:

.. code-block:: text

   fail drop/VDD: 10.078 % (at most 3), 70.5 mV at u_flow_state.g_state_bank[3]
   fail drop/VSS: 9.0221 % (at most 3), 63.2 mV at u_flow_state.g_state_bank[3]

The workload drew 150 mW, 93 mW of it in the macros, whose clock pins drew
their energy on every edge. The drop rose from 16 to 28 mV along the edges to
65 to 71 mV over the state-bank columns.

8 R10: Gated Macro Clocks
=========================

The RTL now gates each SRAM and state register-file clock with its access
enable. Those pins stay on their clock gates through the tree, which are
sinks of the register tree, and only the free delay-line clocks are hung on
its leaves. The pclk root took ten buffers (clk latency 402 to 413 ps at SS).
The block routed with no marker, +59.3 ps setup at SS and +9.6 ps hold at FF,
but global routing ended with 161 tracks of overflow in one column at 160 to
170 um, from the south edge up through the west pin edge of delay-line slice
3, where the stream control group meets its lanes.

The whole sign-off of R10 passed 25 checks and failed four:

============ ================================================================
Check        Result
============ ================================================================
structure    two scan lockup latches not listed as allowed latches
crossings    3,764 crossings with no entry (APB handshake, held words, resets)
ir           drop 5.40% on VDD and 7.06% on VSS at delay-line slice 2
record       no recorded figures yet
============ ================================================================

Its main figures, against the specification's targets where it has one:

======================== ============ ==========================
Figure                   R10          Target
======================== ============ ==========================
setup slack              +71.7 ps     0 or more
hold slack               +8.9 ps      0 or more
port register skew       13.3 ps      40 ps from the mean
clock slew at registers  26.7 ps      60 ps at TT
clock latency            413 ps       none
power (workload, TT)     100.9 mW     none
router markers           0            0
utilisation              49.9%        none
======================== ============ ==========================

The lockup latches and the crossings were then listed in the sign-off
configuration, each crossing with the scheme that the specification's
clocking section gives, and both checks pass on the same layout. The drop
halved with the gated macro clocks but stays over the 3% budget, now at the
free-running delay-line slices in the stream band. A denser M6 over the
macros was tried in the grid stage and left unconnected macro stripes, so
it was taken back; the grid is still the one that the specification sizes.

9 R11: Whole Sign-Off
=====================

R11 is the layout of R10 with the crossings and lockup latches listed, run
whole with ``make signoff``. The slack and area in the table are sign-off's
own. The verdict is open on the drop alone, which the pending list carries:

.. code-block:: text

   OPEN  ir  drop/VDD: 5.4011 % (at most 3), 37.8 mV at u_delay_line.g_dl[2]
             drop/VSS: 7.0559 % (at most 3), 49.4 mV at u_delay_line.g_dl[2]
   SIGNOFF OPEN vouzela_fw (not signed off): 27 passed; open: ir

The own checks pass: the reset check on the RTL and both netlists, all 16
chains shifting 7,942 flops, no SLVT cell, no shape on M8, M9, V7 or V8, the
strap shares (M6 7.1%, M7 10.8%) and the floorplan check. Two items stay
open. The drop needs a stronger grid at the delay-line slices, whose clocks
run free. Global routing still ends with 161 tracks over the derated
capacity in the column of delay-line slice 3, which blocks M1 to M4 over its
area where the stream control group meets its lanes, although the detailed
router closes it with no marker. Smaller reserves (R12) still left 69 tracks
there, with the tightest gcell at 123% of what the router can fill, so they
were taken back. The column needs room in the floorplan rather than a
thinner reserve.

10 R13: Drop Study on the Grid
==============================

R11 left the drop at 5.4% on VDD and 7.1% on VSS. The drop map of its VSS
rail, as the maximum in bins of 20 x 16 um, showed the cause in three parts:
the die centre at 25 to 33 mV, the delay-line slices at 38 to 49 mV, and
cells in the first two micrometres of the south edge, right beside the feed
points, already at 9 to 20 mV. The last figure comes from the M6 pattern,
whose first VSS stripe lay 7 um from the south edge (and the last VDD stripe
6.5 um from the north edge), so the whole current of a rail ran that far
along the ends of its pin straps. VDD, whose stripe lay 1.6 um from the south
edge, read 5.4% against 7.1% for VSS.

Three grids were built through the final stage and judged with the sign-off
drop script run again on their layouts, with the instance powers of the R11
workload (the figures below are from that script, not from a whole sign-off
run):

============ ============================================= ========= =========
Run          Grid                                          VDD       VSS
============ ============================================= ========= =========
R11          as specified                                  5.40%     7.06%
R13a         inner M7 pairs, slices centred under M7       4.55%     6.22%
R13b         R13a, edge M6 stripes, dense M6 over slices   7.26%     8.56%
R13c         R13a, edge M6 stripes                         4.25%     5.54%
============ ============================================= ========= =========

The edge stripes took the edge cells from 9 to 20 mV down to 8 to 12 mV and
the centre to 24 to 26 mV. The dense M6 grid over the delay-line slices in
R13b made the slices worse (55 to 60 mV), as in the earlier try: its stripes
replace the core grid's M6 over each slice and connect to less than they cut
off. R13c keeps the rest and is the grid of R14. The slices remain the worst
points at 33 to 39 mV on VSS, since each draws about 5.6 mW in every cycle of
traffic from an area of 6 x 17 um.

11 R14: Whole Sign-Off on the New Grid
======================================

R14 is the layout of R13c run whole with ``make signoff`` (16.5 minutes).
Every check passes but the drop, which stays on the pending list:

.. code-block:: text

   OPEN  ir  drop/VDD: 4.284 % (at most 3), 30 mV at u_delay_line.g_dl[2]
             drop/VSS: 5.578 % (at most 3), 39 mV at u_delay_line.g_dl[2]
   SIGNOFF OPEN vouzela_fw (not signed off): 27 passed; open: ir

Setup slack is +89 ps at SS and hold +9 ps (FF, both modes), the port
registers sit within 14 ps of the mean clock arrival, clock slew is 27 ps,
the router leaves no marker and global routing ends with 4 tracks over the
adjusted capacity, against 161 in R11, since centring the delay-line slices
under M7 pairs moved them and the column that they congested. The workload draws
100.3 mW, 84.4 mW of it in the macros. The strap shares are 7.7% of M6 and
20.9% of M7 tracks. All own checks pass (reset check on the RTL and both
netlists, 16 chains of 496 to 497 flops, no SLVT cell, no shape on M8, M9,
V7 or V8). The drop is at the delay-line slices, whose clocks must run in
every cycle of traffic. What is left to try is a grid that brings more M7 or
M5 to the slices, or a slice arrangement that spreads their current.

12 R15: RTL Freeze and the Frozen Outline
=========================================

The RTL was frozen after R14: from then on an RTL change needs a reason from
a report, a review or a failing test. The outline was derived from R14's
placed and routed design, whose cells (7,565 um2), taps (250 um2) and macros
(12,091 um2) took 49.8% of its core. At 46% and 2.5:1, with the core snapped
to rows and sites, the floorplan now fixes the die at 332.64 x 133.11 um
(44,278 um2; the specification's floorplan section gives the derivation).

R15 is the whole ``make signoff`` on that outline (17 minutes). The verdict is
again open on the drop alone:

.. code-block:: text

   OPEN  ir  drop/VDD: 4.3476 % (at most 3), 30.4 mV at u_delay_line.g_dl[5]
             drop/VSS: 5.8891 % (at most 3), 41.2 mV at u_delay_line.g_dl[2]
   SIGNOFF OPEN vouzela_fw (not signed off): 27 passed; open: ir

============================ ============ ============
Figure                       R14          R15
============================ ============ ============
die (um)                     319.7 x 128  332.6 x 133.1
utilization                  49.8%        45.9%
setup slack, SS              +89 ps       +63 ps
hold slack (worst mode)      +9.1 ps      +7.7 ps
port register skew           13.8 ps      14.7 ps
clock slew, TT               26.8 ps      24.5 ps
workload power               100.3 mW     100.8 mW
drop VDD / VSS               4.28 / 5.58% 4.35 / 5.89%
global-route overflow        4 tracks     6 tracks
router markers               0            0
============================ ============ ============

The taller die lengthens the straps by 4%, which shows in the drop. The own
checks pass as in R14 (47,975 placed cells, 16 chains, 28 strap pairs, M6
7.4% and M7 20.7% of tracks, no shape above M7).

13 R16: Grid Designed from the Drop Decomposition
=================================================

The drop of R15 was split with ``scripts/ir_decompose.py``, which solves the
run's own resistive network with its instance powers (within 0.004 mV of the
run) and gives each resistor's share of the drop at a probe node. The
specification's power grid section gives the tables. At the worst slice the
drop was M6 8 to 10 mV, M7 12 to 17 mV, M5 3 to 6 mV, and 24.5 to 31.3 mV of
it came from the slices' own load. VSS read 11 mV more than VDD because its
outermost north M6 stripe lay 7.3 um inside the edge, its M6 stripes crossed
the slices 5.4 um further north, and the analysis draws a macro's current at
its centre column, where only VDD had an M5 strap.

Five layouts were built to the final stage at 4 threads from that
decomposition and studied with the powers of R15 (``--layout``). All routed
with no marker. The strap shares are those of the strap share script as it
counts since R19, with the 0.072 um spacing next to wide wires.

==== ================================================= ========= ========= ====== ======
Run  Grid and floorplan                                VDD (mV)  VSS (mV)  M6     M7
==== ================================================= ========= ========= ====== ======
R16a slices on the core edge, M6 at 2.16 um over the   22.8      22.1      15.8%  22.9%
     lowest 25.9 um, VSS on M5 at each slice's
     centre column, VSS edge stripes at both edges
R16b R16a with the slices at 10.8 um (band 36.7 um)    24.7      24.1      18.5%  22.9%
R16c R16a with M5 0.6 um                               19.7      19.8      15.8%  22.9%
R16d R16c with core M6 0.416 um                        17.6      17.9      18.0%  23.0%
R16e R16c with a third M7 strap in every period        19.0      19.2      15.8%  28.5%
==== ================================================= ========= ========= ====== ======

Moving the slices to the core edge took their own drop from 21.7 to 13.6 mV
(R16b against R16a), and after that the worst point moved to the state
register files of the inner columns, which M5 and M6 width serve more than a
third M7 strap. R16d is the grid that the flow now builds.

14 R17: Power and Drop on the New Grid
======================================

R17 is R16d built at 8 threads (the same layout to the picosecond: setup
+80.6 ps at SS, hold +9.6 ps at FF, 12 tracks of global-route overflow, no
marker) and judged with ``signoff run --only power,ir``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 508 s
   ir: drop/VDD 2.49% (17.5 mV), drop/VSS 2.55% (17.8 mV)
   fail pending/drop/VDD: nothing fails under the pending row vouzela_fw:ir:drop/VDD: remove the row
   figures: power_mw=100.51

The two pending rows were removed. The study of R16d had given 17.6 and
17.9 mV with the powers of R15, against 17.5 and 17.8 mV measured.

15 R18: Whole Sign-Off from a Clean Build
=========================================

R18 is ``make signoff`` from an empty build folder on the grid of R17 (20.5
minutes, synthesis to GDS and every check). It is the first SIGNOFF PASS:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 2.495 % (at most 3), 17.5 mV at u_flow_state.g_state_bank[5]
         drop/VSS: 2.5486 % (at most 3), 17.8 mV at u_flow_state.g_state_bank[3]
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.097406 ns, hold/func/SS 0.02453 ns
   PASS  clocks       port_skew/func/SS/clk 0.014852 ns (at most 0.0588), slew 25.09 ps
   PASS  drc          ran 258 rules
   SIGNOFF PASS vouzela_fw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============ ============
Figure                       R15          R18
============================ ============ ============
setup slack, SS              +63 ps       +97 ps
hold slack (worst mode)      +7.7 ps      +7.2 ps
port register skew           14.7 ps      14.9 ps
clock slew, TT               24.5 ps      25.1 ps
workload power               100.8 mW     100.5 mW
drop VDD / VSS               4.35 / 5.89% 2.50 / 2.55%
strap share M6 / M7          7.4 / 20.7%  18.0 / 23.0%
global-route overflow        6 tracks     12 tracks
router markers               0            0
============================ ============ ============

The strap shares of R15 were counted with the minimum spacing, those of R18
with the wide-wire spacing (0.072 um). The own checks pass: no unknown control
output after either reset in three runs, 16 chains of 496 to 497 flops shift,
no SLVT among 48,395 cells, no shape on M8, M9, V7 or V8, and the strap shares
within their limits.

16 R19: V6 Cuts
===============

The review of the changed plan (design review, G-1 to G-6) found that the
0.34 x 0.08 um cut pitch between M6 and M7 gave 10 cuts on a 0.416 x 0.544 um
crossing, while the V6 spacing rule (45 nm) allows a 0.08 um pitch both ways.
R19 is the grid of R17 with that pitch, built to the final stage at 4 threads
and studied with the powers of R17. Each crossing now has 35 cuts (21 on a
0.288 um stripe), and V6 takes 0.4 mV at the worst point instead of 1.2 to
1.4 mV:

======================== ============ ============
Worst point              R17 (run)    R19 (study)
======================== ============ ============
VDD, state bank 5 or 3   17.5 mV      16.5 mV
VSS, state bank 3        17.8 mV      16.9 mV
======================== ============ ============

The review also asked for the drop at the slow corner, where 3% of 0.63 V is
18.9 mV. The macros have typical views only, so sign-off judges the typical
corner, but even with every milliwatt of the typical workload drawn at
0.63 V the VSS figure of R19 would rise by 11% to 18.8 mV.

17 R20: Whole Sign-Off on the Final Grid
========================================

R20 is ``make signoff`` from an empty build folder on the grid of R19
(19.5 minutes). It passes, with the drop 1 mV lower on each rail than in R18,
as the study of R19 had given:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 2.3503 % (at most 3), 16.5 mV at u_flow_state.g_state_bank[3]
         drop/VSS: 2.4153 % (at most 3), 16.9 mV at u_flow_state.g_state_bank[3]
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vouzela_fw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============ ============
Figure                       R18          R20
============================ ============ ============
setup slack, SS              +97 ps       +80 ps
hold slack (worst mode)      +7.2 ps      +4.9 ps
port register skew           14.9 ps      14.8 ps
clock slew, TT               25.1 ps      25.0 ps
workload power               100.5 mW     100.5 mW
drop VDD / VSS               2.50 / 2.55% 2.35 / 2.42%
strap share M6 / M7          18.0 / 23.0% 18.0 / 23.0%
global-route overflow        12 tracks    14 tracks
router markers               0            0
placed standard cells        48,395       48,571
============================ ============ ============

The worst hold path is now in shift mode at TT (u_csr.resp_rdata[12] to
u_apb_if.apb_prdata[12], +4.9 ps). The own checks pass as in R18. With all
workload power drawn at 0.63 V, the bound that the specification states, the
worst point would read 18.8 mV, within 3% of 0.63 V.

18 R21: Release 1.0
===================

R21 is the release run of commit 865adef: a clean checkout with an empty
build folder, ``make signoff`` once, then ``signoff run
signoff/vouzela_fw.toml --release`` on the same build (42.7 minutes in all).
The verdicts are as printed:

.. code-block:: text

   make signoff:
   CHECK handoff_sdc PASS vouzela_fw_func.sdc at SS: 0 unmatched objects, 0 unconstrained or unclocked, ...
   CHECK handoff_sdc PASS vouzela_fw_shift.sdc at FF: 0 unmatched objects, 0 unconstrained or unclocked, ...
   CHECK lef_check PASS 0 failures, 750 pins and 112 supply shapes on 332.640 x 133.110 um
   CHECK pin_order_check PASS 0 failures, 625 south and 123 north pins, 32 lanes
   CHECK timing_model PASS 5680 arcs at SS and FF, 2 resting on macro views, largest difference 8.1 ps ...
   SIGNOFF PASS vouzela_fw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK xcheck_reset PASS 0 unknown samples in 3 runs
   CHECK scan_shift PASS 16 of 16 chains shift, 7942 flops, 496 to 497 long
   CHECK slvt_share PASS 0.0% SLVT of 48571 standard cells (limit 32%)
   CHECK gds_layers PASS 0 shapes on M8, M9, V7, V8 in 205 cells
   strap_share: M6  18.0% of tracks (limit 20%) pass
   strap_share: M7  23.0% of tracks (limit 30%) pass

   signoff run --release:
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vouzela_fw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check passed as well (0 failures). Every figure equals R20's,
since the layout stages did not change after it: setup +80 ps at SS, hold
+4.9 ps (shift mode, TT), port register skew 14.8 ps, clock slew 25.0 ps,
workload power 100.5 mW, drop 2.35% on VDD and 2.42% on VSS, 48,571 placed
standard cells, coverage 100% of lines and branches, and mutants 30 of 30
and 20 of 20. The recorded figures in ``signoff.csv`` are unchanged, and the
release compared them with the committed ones (``record``, 20 of 20).

19 R22: ECO 1, the Reset Bypass from Kit Cells
==============================================

The functional-mode setup report at SS of release 1.0 opens with paths from
``rst_n`` to the core's registers under the port's 1.176 ns max-delay
exception, all through one gate, ``_37426_``. Synthesis had built the core
synchronizer's bypass from an OA222, ``(~test_mode | rst_n) & (test_mode |
stage_second_n) & (rst_n | stage_second_n)``. With ``test_mode`` at 0 its
output equals ``stage_second_n``, but the consensus term keeps an arc from
``rst_n`` that case analysis cannot remove, so the raw port reached the reset
logic of every core register. The APB synchronizer's bypass had come out as
an AO32 (``_63314_``), which case analysis does block.

Release 1.1 draws the select from an INVx1 and an AO22x1 in
``fw_reset_bypass``, whose A1 input is ``test_mode``, so that with
``test_mode`` at 0 no arc leads from the port past the cell. The change is a
patch to a copy of the 1.0 sources, and the ECO stage ``flow/eco1.tcl`` made
it on the routed 1.0 database: it removed both bypass gates and the
``test_mode`` inverter that only they read, put the new cells in their places
(one 1-site filler beside ``_63314_`` gave way, since the AO22x1 is a site
wider than the AO32x1), legalized with every other cell locked, and routed
only the nets whose pins changed. The detailed router closed with no marker
and no antenna fault.

.. code-block:: text

   eco1: 4 cells removed: _37426_ (OA222x2_ASAP7_75t_R), _63314_ (AO32x1_ASAP7_75t_R), _37425_ (INVx1_ASAP7_75t_R), FILLER_436_2768 (FILLERxp5_ASAP7_75t_R)
   eco1: 4 cells added: u_core_reset_sync.u_bypass.u_select, u_core_reset_sync.u_bypass.u_test_mode_n, u_apb_reset_sync.u_bypass.u_select, u_apb_reset_sync.u_bypass.u_test_mode_n; 0 fillers added
   eco1: 0 cells of the start moved
   eco1: 10 nets routed again: _07860_, _07897_, _09832_, _36079_, net371, net6393, net6394, test_mode, u_apb_reset_sync.u_bypass.test_mode_n, u_core_reset_sync.u_bypass.test_mode_n

R22 is ``make signoff`` on the development build of these commits: the 1.0
sign-off run, its own checks, then the 1.1 run and its own checks. The frozen
check of 1.1 against the routed 1.0 DEF counts the same change (it does not
count fillers, and it counts the removed net ``_09831_`` among the 11 nets):

.. code-block:: text

   figures: cells_added=4 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=11
   SIGNOFF PASS vouzela_fw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vouzela_fw_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK reset_reach PASS 2 reset ports in 1 netlist reach only their 7 permitted endpoints (test_mode=0)
   CHECK reset_reach FAIL build/final/vouzela_fw.v rst_n: 3677 endpoints not permitted; ...
   views: vouzela_fw.lef of 1.1 equals that of 1.0
   views: pin_order.txt of 1.1 equals that of 1.0

The sign-off slacks of each mode and corner are those of the 1.0 run to
0.1 ps, since the changed nets carry no timed path but the reset's:

====== ====== ============ ============ ============ ============
Mode   Corner Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
====== ====== ============ ============ ============ ============
func   SS     +80.0 ps     +80.0 ps     +22.2 ps     +22.2 ps
func   TT     +281.5 ps    +281.5 ps    +13.3 ps     +13.3 ps
func   FF     +375.1 ps    +375.1 ps    +6.9 ps      +6.9 ps
shift  SS     +3808.1 ps   +3808.2 ps   +8.7 ps      +8.7 ps
shift  TT     +4023.5 ps   +4023.5 ps   +4.9 ps      +4.9 ps
shift  FF     +4144.9 ps   +4144.9 ps   +5.8 ps      +5.8 ps
====== ====== ============ ============ ============ ============

The excepted endpoints, summed over the exceptions of each mode as the
sign-off timing audit counts them at SS, fall by 7,354 in functional mode.
The ``rst_n`` max-delay and hold exceptions now cover 4 endpoints each, where
they covered 3,681. Shift mode keeps its count, because there the bypass
still drives every register from the ports.

====== ================ ================
Mode   1.0              1.1
====== ================ ================
func   7,545            191
shift  7,373            7,373
total  14,918           7,564
====== ================ ================

The crossing check verifies the ``rst_n`` entry, now of scheme ``reset`` to
``u_core_reset_sync.stage_first`` in functional mode, where 1.0 accepted it as
``other`` on its reason:

.. code-block:: text

   1.0  other/rst_n   3678 crossings   (listed with a reason, and not verified)
   1.1  reset/rst_n   1 crossings

The first whole run of the 1.1 configuration (before R22) failed one check,
``record``, since ``runs/signoff.csv`` had no row for it yet; R22 wrote them.
An earlier try of the frozen table listed the added cells under ``except`` as
well, and the check refused them as names that match no change, since an
added cell changes none of the kept items. Only the removed cells are listed.

20 R23: Release 1.1
===================

R23 is the release run of commit 6a93f86: a clean checkout with an empty
build folder, ``make signoff`` once (61 minutes), then ``signoff run
--release`` on ``signoff/vouzela_fw.toml`` and on
``signoff/vouzela_fw_eco1.toml`` on the same build (107 minutes in all). The
verdicts are as printed:

.. code-block:: text

   make signoff:
   SIGNOFF PASS vouzela_fw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK xcheck_reset PASS 0 unknown samples in 3 runs
   CHECK scan_shift PASS 16 of 16 chains shift, 7942 flops, 496 to 497 long
   CHECK slvt_share PASS 0.0% SLVT of 48571 standard cells (limit 32%)
   CHECK gds_layers PASS 0 shapes on M8, M9, V7, V8 in 205 cells
   SIGNOFF PASS vouzela_fw_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK xcheck_reset PASS 0 unknown samples in 3 runs
   CHECK scan_shift PASS 16 of 16 chains shift, 7942 flops, 496 to 497 long
   CHECK slvt_share PASS 0.0% SLVT of 48572 standard cells (limit 32%)
   CHECK gds_layers PASS 0 shapes on M8, M9, V7, V8 in 205 cells
   CHECK reset_reach PASS 2 reset ports in 1 netlist reach only their 7 permitted endpoints (test_mode=0)
   views: vouzela_fw.lef of 1.1 equals that of 1.0
   views: pin_order.txt of 1.1 equals that of 1.0
   CHECK reset_reach FAIL build/final/vouzela_fw.v rst_n: 3677 endpoints not permitted; ...
   reset_reach: the 1.0 netlist fails on rst_n, as it must

   signoff run signoff/vouzela_fw.toml --release:
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vouzela_fw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/vouzela_fw_eco1.toml --release:
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vouzela_fw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each build's view checks passed (hand-off SDC read back for both modes at SS
and FF, abstract LEF, pin order, and the Liberty views within 8.1 ps of flat
timing), and so did the strap shares (M6 18.0%, M7 23.0%) on both and the
floorplan check of 1.0 (0 failures). The 1.0 database is bit for bit that of
R21 and R22, and the ECO's DEF that of R22. The figures of both releases
equal R22's: setup +80 ps at SS, hold +4.9 ps (shift mode, TT), port
register skew 14.8 ps, clock slew 25.0 ps, workload power 100.5 mW, drop
2.35% on VDD and 2.42% on VSS (16.5 and 16.9 mV at state bank 3), coverage
100% of lines and branches, mutants 30 of 30 and 20 of 20, 48,571 placed
standard cells in 1.0 and 48,572 in 1.1, and 14,918 excepted endpoints in
1.0 against 7,564 in 1.1. The recorded figures in ``signoff.csv`` did not
change, and each release run compared them with the committed ones
(``record``).


21 R24: Release 1.1 Timed at 1 GHz
==================================

R24 is the starting point of the 1 GHz grade. The routed 1.1 database was
timed at SS with its own extracted parasitics against the grade's functional
constraints (the 1.1 constraints with the core period, the reset bounds and
the crossing bounds at 1,000 ps), by ``make grade-paths-1.1``, which runs
``flow/path_dump.tcl`` and sorts the endpoints with
``scripts/path_classes.py``:

.. code-block:: text

   path_dump: 961 endpoints below 0 ps at SS
   tns max -47299.15
   wns max -114.10

=================================== ====== ========= ======== ===================
Class                               Count  Worst ps  TNS ns   Vt mix (R, L, SLVT)
=================================== ====== ========= ======== ===================
stream ports and ``m_axis_tready``  78     -73.0     -1.83    85%, 15%, 0%
APB crossing bounds                 0      ---       ---      ---
drop counters                       22     -99.3     -0.92    61%, 39%, 0%
flow-state loop                     441    -114.1    -28.67   8%, 92%, 0%
macro address and data pins         88     -78.8     -4.87    12%, 88%, 0%
crossbar and key compare            308    -101.8    -9.46    99%, 1%, 0%
register access in the core domain  21     -91.7     -1.44    82%, 18%, 0%
scan ports in functional mode       3      -63.7     -0.11    100%, 0%, 0%
=================================== ====== ========= ======== ===================

The Vt mix counts the cells of the ten worst paths of each class. The whole
1.1 netlist is 96% RVT and 4% LVT, with no SLVT cell. The worst path is the
flow-state loop from ``newest_state[1]`` to ``newest_state[15]``: 109 ps of
clock to output, about 20 LVT compare gates (OA332, OA331, AO331), two RVT
buffers of 148 ps towards the state banks, and a capture clock 70 ps earlier
than the launch clock. The budgets, the classes and the plan drawn from them
are in the specification's section on the 1 GHz grade. Nothing was run past
timing.

22 R25: First Layout of the 1 GHz Grade
=======================================

R25 is the first run of the grade's flow (``make grade-final``) on the plan
of R24, and one whole sign-off run of ``signoff/vouzela_fw_1ghz.toml`` on it
(23 minutes). Synthesis read RVT, LVT and SLVT cells and mapped for 1 ns
(38,513 cells with the macros, 302 of them SLVT); the repair after
placement, after the tree and after global routing swapped cells to faster
flavours where paths needed it. The first attempt stopped at detailed
routing, since the fill had no filler for the SLVT implant (DPL-0050); the
grade's settings now add the SLVT fillers, and the second attempt ran
through. Flow figures:

.. code-block:: text

   place_detail  worst slack max 53.32
   route_global  slack: SS setup 51.02 hold 32.20, FF hold 9.35
                 Overflow: 38 tracks on 38 gcell edges
   route_detail  Number of violations = 0, 0 antenna violations
   eco           nothing to repair, the routed block passes through
   final         slack: SS setup 60.95, hold 32.33; FF hold 7.95

The sign-off run met every timing, layout and power check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_frame_rate_mfps=500 bench_latency_cycles=19 power_mw=117.66
            setup_slack_ns=0.076985 hold_slack_ns=0.008104 excepted_endpoints=7564
   SIGNOFF FAIL vouzela_fw_1ghz (not signed off): 25 passed; failed: coverage,
            mutants, gatesim, record; open: bench

The failures have one cause. Run ``aging`` of the bench fails at 1.0 ns
because its APB program is timed for a 1.176 ns core clock: it expects
``TIME_NOW`` to advance 225 ticks (within 20) over 100 ``pclk`` periods with
a tick every four cycles, and reads 265, which is 1.176 times as many, and it
reaches two tick marks late in core cycles. The design counts core cycles as
the specification states. Coverage, mutants and the gate-level runs need that
run to pass, so they could not run. The bench is locked and unchanged, so the
four items stand in ``tb/pending`` with this reason. ``record`` had no rows
for the grade yet; ``make signoff`` writes them with ``--record``.

====================== ============ ===================== ================
Figure                 R24 (1.1)    R25                   Limit
====================== ============ ===================== ================
setup, SS              -114 ps      +77 ps                0
failing endpoints      961          0                     0
hold, func SS, TT, FF  ---          +32.3, +17.8, +8.1 ps 0
hold, shift SS, TT, FF ---          +32.3, +17.8, +8.1 ps 0
cells, RVT, LVT, SLVT  96%, 4%, 0%  88.6%, 7.4%, 4.0%     SLVT at most 32%
standard cells         48,572       52,297                ---
power, workload, TT    100.5 mW     117.7 mW              ---
drop, VDD and VSS      2.35%, 2.42% 2.74%, 2.76%          3%
port register skew     14.8 ps      11.8 ps               50 ps
clock slew             25.0 ps      26.4 ps               60 ps
====================== ============ ===================== ================

The 1.1 figures of the table are those of R23 at 850 MHz, but for the setup
slack and endpoints, which are R24's. The paths within 100 ps of failing in
the grade's database (``make grade-paths``, router's extraction), by class:

=================================== ====== ========= ===================
Class                               Count  Worst ps  Vt mix (R, L, SLVT)
=================================== ====== ========= ===================
stream ports and ``m_axis_tready``  27     +63.5     22%, 17%, 61%
drop counters                       2      +80.7     7%, 5%, 88%
flow-state loop                     0      ---       ---
macro address and data pins         22     +79.9     18%, 3%, 79%
crossbar and key compare            13     +85.5     67%, 20%, 13%
register access in the core domain  4      +93.0     30%, 23%, 47%
=================================== ====== ========= ===================

The stream class is now the closest: ``m_axis_tready`` to
``u_delay_line.due_count[4]`` sets the setup slack at sign-off. The worst
hold, +8.1 ps at FF in both modes, is a scan hop from
``u_parse_window.g_slice[3].slice[185]`` straight into the SI pin of
``slice_first[147]``, whose clock gate's branch arrives 32 ps later than the
launching one. The workload power rises with the clock from 100.5 to
117.7 mW, and the drop with it, to 2.76% at state bank 3 on VSS. The
macro power for the drop is the specification's, scaled by the clock, and
the macro views are typical only, so power and drop stay estimates. Global
routing ended 38 tracks over the derated capacity, against 14 in 1.x, and
the detailed router left no marker.

23 Reset Reach in the Timer
===========================

The reset reach check of release 1.1 read the kit's Liberty functions itself
and knew only RVT and LVT cells, so it could not judge the grade's netlist.
The timer's own reach (OpenSTA with the TT Liberty of every flavour and the
macros, ``test_mode`` held at 0 by case analysis, and the unconstrained paths
from each raw reset port, one per endpoint) was run on the same inputs:

======================= ======== ======================================== ========================================
Input                   Expected Liberty reader                           Timer
======================= ======== ======================================== ========================================
``good.v``              pass     pass, 7 permitted endpoints              pass, 7 permitted endpoints
``good_slvt.v`` (new)   pass     fail, unknown cell BUFx2_ASAP7_75t_SL    pass, 7 permitted endpoints
``consensus.v``         fail     fail, bypass passed at A2 and C1, 3      fail, bypass passed at C1, 3
``direct.v``            fail     fail, 1                                  fail, 1
``unknown.v``           fail     fail, unknown cell on the path           fail, cell linked as a black box
``no_first.v``          fail     fail, first stage not reached            fail, first stage not reached
``missing.v``           fail     fail, no netlist                         fail, no netlist
release 1.1             pass     pass, 7 permitted endpoints              pass, 7 permitted endpoints
release 1.0             fail     fail, ``rst_n`` 3,677 not permitted      fail, the same 3,677 endpoints
======================= ======== ======================================== ========================================

The verdicts agree on every input the reader could read, and the 3,677
endpoints of release 1.0 are the same, line for line. The one difference is
input A2 of the consensus OA222, which the timer blocks once ``test_mode`` is
0 and the reader's term-by-term simplification kept; the consensus input C1
stays a path in both. The timer therefore replaced the reader (612 lines
down to 293). It takes about 20 s and 850 MB on a full netlist where the
reader took 5 s and 200 MB. It fails when the timer cuts a reset path to
break a combinational loop, a case that no netlist of the block has; a loop
case is not among the test cases. On the grade's final netlist it passes
with the same 7 permitted endpoints.
