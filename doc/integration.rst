.. ----------------------------------------------------------------------------
.. integration.rst  notes for placing vouzela_fw in the gateway SoC
.. ----------------------------------------------------------------------------

==============================
Vouzela-FW Integration Notes
==============================

1 Block
=======

``vouzela_fw`` is a hard block of 332.64 x 133.11 um in ASAP7 with the metal
stack cut to M7. It sits beside the switch core, with which it shares its long
south edge, and takes its APB, clocks, resets and test signals from the north.
Its ports and registers are described in the interface description, and its
function in the specification. Every figure below names the run of the run
table that measured it. Releases 1.0, 1.1 and 2.0 are the commits that the
README names. Release 1.1 is release 1.0 changed by an ECO on its routed
database, and section 9 lists what the change means for the level above.
Release 2.0 is the 1 GHz grade in the same footprint, in section 10, and
release 2.1 the grade with a new reset value of ``TIME_PRESCALE``, made in
metal on a base with spare cells, in section 11. The other sections give
release 1.0.

2 Views
=======

The block is handed over as the views below. ``make final`` builds those of
release 1.0 from the routed database under ``build/final/`` (the views in
``views/``) and checks the constraints, the abstract, the Liberty views and
the pin order as listed. ``make eco1-views`` builds and checks those of
release 1.1 in the same way under ``build/eco1/final/``. ``make signoff`` adds
the checks of the GDS and the netlist for both.

=================== ============================== ==============================
View                File                           Check
=================== ============================== ==============================
GDS                 ``vouzela_fw.gds``             no shape on M8, M9, V7 or V8
abstract LEF        ``views/vouzela_fw.lef``       nothing above M7, every signal
                                                   pin on the edge and at the
                                                   place that the pin-order view
                                                   gives, supply pins exactly the
                                                   M7 strap ends
Liberty             ``views/vouzela_fw_SS.lib``,   port arcs against the flat
                    ``_TT.lib``, ``_FF.lib``       timing of the routed block at
                                                   SS and FF (section 4.3)
Verilog netlist     ``vouzela_fw.v``               equivalence with the RTL
SPEF                ``views/vouzela_fw_SS.spef``,  extracted from the final
                    ``_TT.spef``, ``_FF.spef``     layout
SDC                 ``views/vouzela_fw_func.sdc``, read back with the netlist,
                    ``views/vouzela_fw_shift.sdc`` SPEF and Liberty: every
                                                   object matches and no endpoint
                                                   is unconstrained
pin order           ``views/pin_order.txt``        against the routed DEF and the
                                                   lane order of section 6
=================== ============================== ==============================

Each Liberty view is written in a session that holds its corner alone, from
constraints without driving cells, so that the fast view keeps the fast
clock-to-output and no driver counts into its arcs. The kit has one set of
RC rules, so the three SPEF files hold the same parasitics under their
corner's name. The hand-off SDC files hold plain SDC
commands only. The port delays refer to one register clock pin of the routed
block per clock, the one whose arrival lies nearest the mean arrival of all
registers of that clock, so that they follow the block's own clock latency.

The SRAM and register-file macros have a typical-corner Liberty only, which
the block's timing derates by 10%. Every timing figure that rests on them,
including the block's Liberty at SS and FF, is therefore an estimate.

3 Clocks and Resets
===================

``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous. Each reset is
active low and passes a two-flop synchronizer on its own clock, whose stages
have no asynchronous clear. Counting the rising edges of that clock with the
port low, the first edge sets the first stage, the second sets the second
stage, and the third is the first edge at which the domain's registers take
their reset values. The domain leaves reset at the second edge after the port
rises. Both clocks must therefore run during either reset.

The raw port also closes the domain's handshake outputs, but only while it is
low: ``s_axis_tready`` is ``ingress_ready & rst_n``, ``m_axis_tvalid`` is
``egress_valid & rst_n`` and ``apb_pready`` is ``ready & presetn``. The
registers behind them are cleared at the third edge. A port released before
that edge reopens its outputs with the registers' power-up values, so each
reset must stay low for at least 3 edges of its clock. A fourth cycle is
required because an assertion that is asynchronous to the clock may be missed
by the first stage at its first edge.

The power-up sequence must meet the rules in the table below. The cycle
counts also hold for the 1 GHz grade.

=================== ====================================== =====================================
Item                Rule                                   Logic
=================== ====================================== =====================================
Power-up            ``rst_n`` and ``presetn`` low from     every register and synchronizer
                    power-up                               stage starts with any value
``rst_n`` low       at least 4 ``clk`` cycles              two stages, reset at the third
                                                           edge, one cycle of margin
``presetn`` low     at least 4 ``pclk`` cycles             as for ``rst_n``
Release order       either reset first                     each domain has its own
                                                           synchronizer
Reset of one        allowed at any time after power-up,    specification, section 11.2
domain              the other domain runs on
``apb_psel``        low while ``presetn`` is low           the request fields load without
                                                           a reset term
APB access during   ends with ``apb_pslverr``, reads 0     ``core_in_reset_p`` and
core reset          and has no effect                      ``resp_error``
First APB access    sampled at least 3 ``clk`` plus 4      ``core_in_reset_p`` lags
that must succeed   ``pclk`` cycles after ``rst_n`` rises  ``core_reset`` by two ``pclk``
                    (43.5 ns at 850 MHz)                   edges
=================== ====================================== =====================================

The resets may overlap or not, as long as both are low from power-up. The APB
request register ``u_apb_if.req`` keeps its power-up value until the APB reset
clears it or its handshake ends. If that value is 1, the core's responder,
which ``core_reset`` clears only while no request is seen, takes the request
in at the first core reset edge at the latest. Its write strobe is masked
there, and the acknowledge then blocks the responder until ``req`` falls, so
the power-up request has no effect whichever reset is released first.

An APB access is refused while ``core_in_reset_p``, the core reset state
synchronized to ``pclk``, is high. It ends with ``apb_pslverr`` and read data
0, and the core performs nothing. ``core_in_reset_p`` rises two ``pclk`` edges
after ``core_reset`` and falls two edges after it, so the refusal also covers a
tail of the core reset after ``rst_n`` has risen. ``core_reset`` falls at most
3 ``clk`` edges after ``rst_n`` rises and the state crosses within 3 ``pclk``
edges, which gives the bound in the table when the access phase is sampled one
edge later. Software that starts earlier must expect ``apb_pslverr``. An
access that reached the core before its reset completes normally, as the
specification describes.

``apb_psel`` must stay low while ``presetn`` is low. The APB reset holds
``req`` at 0, but the request address, data and direction load whenever an
access phase is seen, and at power-up the reset takes effect only at the third
``pclk`` edge. An access held on the bus during that time can raise ``req``
before the reset and be performed by the core after its own reset has ended.

Two-state runs from random start states show the rules at 850 MHz (Vouzela-FW
Runs, section 33). At 4 and 4 cycles, and with ``presetn`` released before
``rst_n``, every run passes. With the core reset ending 15.7 ns before the
bench's first access is sampled, that access ends with ``apb_pslverr``. With
``rst_n`` low for 3 cycles every run passes, since at power-up the first stage
is not missed. With 2 cycles or 1, ``s_axis_tready`` is high before the third
edge in most start states, and with 1 cycle a frame from the power-up state of
the delay line can leave on ``m_axis``. ``presetn`` at 3, 2 and 1 cycles
passed, because the bench starts its first access only after the APB reset
edge.

When ``rst_n`` asserts, ``s_axis_tready`` and ``m_axis_tvalid`` fall at once,
through logic from the port, and ``apb_pready`` falls with ``presetn``. An
egress frame in progress then ends without ``tlast``, and the switch core must
discard such a partial frame. A frame cut on the ingress side is not resumed:
the switch core restarts its stream at a frame boundary after the reset.

The mean clock arrival at the block's registers, from the clock pin, is
369 ps for ``clk`` and 372 ps for ``pclk`` at SS (release run R34), and every
port register of either clock arrives within 18.2 ps of its clock's mean. The
top-level tree balances the block's clock pins against the switch core's
registers by the arrivals that the block's Liberty views carry at each
corner.

4 Timing Budgets
================

4.1 Functional mode
-------------------

In ``func`` mode ``test_mode`` and ``scan_en`` are held low. The budgets below
are at SS with 5% OCV, 10% on the macros, 35 ps setup and 8 ps hold
uncertainty, a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each
output. Delays count from the block's mean clock arrival.

================================ ======== ================ ================
Ports                            Clock    Input delay      Output delay
================================ ======== ================ ================
``s_axis_*``, ``m_axis_tready``  ``clk``  0 to 470 ps      ---
``m_axis_*``, ``s_axis_tready``  ``clk``  ---              0 to 470 ps
``scan_in[*]``, ``scan_out[*]``  ``clk``  0 to 470 ps      0 to 470 ps
``apb_*`` inputs                 ``pclk`` 0 to 5.5 ns      ---
``apb_prdata``, ``apb_pready``,  ``pclk`` ---              0 to 5.5 ns
``apb_pslverr``
``rst_n``, ``presetn``           ---      see below        ---
================================ ======== ================ ================

The resets are asynchronous and have no hold check. ``rst_n`` is bounded to
1.176 ns to the first stage of its synchronizer and to ``s_axis_tready`` and
``m_axis_tvalid``, and ``presetn`` to 10 ns to the first stage of its
synchronizer and to ``apb_pready``.

The paths between ``clk`` and ``pclk`` are bounded to one ``clk`` period with
no hold check, since every crossing passes a two-flop synchronizer or is held
stable while its request or acknowledge is up.

4.2 Shift mode
--------------

In ``shift`` mode ``test_mode`` and ``scan_en`` are held high and both clocks
run at 10 ns from their own ports, in phase. The stream and scan ports take
0 to 4 ns of input and output delay against ``clk``, and the APB ports 0 to
5.5 ns against ``pclk``.

4.3 Liberty views
-----------------

The port arcs of each Liberty view are compared with the flat timing of the
routed block at SS and FF, as section 2 lists.
An arc passes when the view and the flat figure differ by at most 5 ps plus
1% of the path span (the data and capture clock paths of an input, or the
clock-to-output delay). On R34's layout of 1.0 the largest difference was
6.3 ps against a limit of 10.3 ps, at the hold arc of ``s_axis_tvalid`` at
SS.

The setup and hold arcs of the views include the block's own derates (5%, 10%
on the macros), but the clock-to-output arcs are plain cell delays. The level
above must derate the block's delay arcs like its own cells and add its own
clock uncertainty, which the views leave out. The arcs are compared at the
slews and the load of the stated drivers and loads only. The TT view, the
clock latency arcs, the reset arcs and the scan ports are not compared.

The hand-off SDC holds ``set_propagated_clock [all_clocks]``, since its port
delays refer to register clock pins of the routed tree. In shift mode the
kit's clock gates have a falling-only arc whose condition holds while SE is
high, and OpenSTA then drops their default arc, so that 6,380 endpoints are
left unclocked. A timing session of shift mode must read a copy of the gate's
Liberty without that condition, as the read-back check of section 2 does.

5 Start-up
==========

The tables are not reset. After power-up software must load the displacement,
key, policy and flow-state tables through the staging registers and
``TABLE_CMD``, write the profiles, the hash seed and the time base, and only
then set ``CTRL.ENABLE``. Until then every frame of two beats or more is
dropped and counted as disabled. The table compiler in ``model/`` produces
the displacement and key tables and the hash seed from a list of flows.

6 Physical Interface
====================

The stream pins lie on the south edge on M5 at a 0.48 um pitch, in lane order
from the west, each lane's ingress and egress bytes side by side, with the
stream control group between lanes 15 and 16. The switch core's lane order
must match, so that the buses run straight across the boundary. The APB,
clock, reset and test pins form one group at the centre of the north edge.

The pin-order view ``pin_order.txt`` lists every signal pin with its edge and
its place along that edge, one pin a line, in fields separated by white
space. Its first line is the header ``pin edge position_um``, and its columns
are given in the table below.

================ ==============================================================
Column           Content
================ ==============================================================
``pin``          port name as in the netlist and the abstract LEF, bus bits in
                 square brackets (``s_axis_tdata[0]``)
``edge``         ``south`` (y = 0, the edge shared with the switch core) or
                 ``north`` (y = 133.11 um)
``position_um``  x of the pin's centre in um from the west die edge, three
                 decimals
================ ==============================================================

South pins come first, then north pins, each from west to east. The south
edge therefore reads lane 0 to lane 15, the stream control group and lanes 16
to 31, and each lane is its ingress byte and keep bit followed by its egress
byte and keep bit. Every signal pin is on M5 and 0.48 um deep. The supply
pins are not listed, since they are the M7 strap ends of section 7. Every
position agrees with the abstract LEF and the routed DEF within 0.005 um.

7 Power
=======

7.1 Supply pins
---------------

The block's supply pins are the north and south ends of its M7 straps,
0.544 um wide and 0.544 um deep, VDD at 12k + 5.4 um and VSS at 12k + 6.6 um
from the west edge (28 pairs). The top-level grid must meet every strap end
on both edges. The block's inner M7 pairs, 6 um east of those, stop short of
the edges and carry no pins. No layer lies above the block, so the grid
cannot feed the straps along their length.

7.2 Current and drop
--------------------

Power and drop are taken at the slow corner, 0.63 V, where the requirements
set 3% of the supply (18.9 mV). With the testbench's workload the block
draws 97.4 mW there (release run R34), 154.6 mA on each rail. Each macro
counts its typical Liberty power plus the figure that the specification
assumes for its kind, as the table below gives.

=========================== ===== ============== ===================
Macro                       Count Assumed (mW)   Workload (mW, all)
=========================== ===== ============== ===================
``fakeregfile_32x46``       7     1.0 each       40.0
``fakeregfile_128x64``      8     1.5 each       17.7
``fakeram_256x128``         4     3.0 each       13.7
``fakeram_256x64``          5     2.0 each       12.9
standard cells              ---   ---            13.1
=========================== ===== ============== ===================

With each rail fed at its strap ends alone, the block's own static drop is
17.7 mV on VDD (2.81%) and 17.7 mV on VSS (2.80%), both at state register
files of the inner columns. That is the part of the 3% budget that the block
uses, and the top level's drop adds to it. The table below gives the current
of each strap end in mA, pair 0 at the west edge, from the drop analysis of
R34 (``make ir-decompose``).

====== ========== ========== ========== ==========
Pair   VDD south  VDD north  VSS south  VSS north
====== ========== ========== ========== ==========
0      1.06       2.63       1.10       2.84
1      1.42       2.53       1.40       2.29
2      2.09       2.80       2.22       2.92
3      3.61       2.34       4.49       2.34
4      2.81       3.91       2.56       3.39
5      2.94       2.55       2.72       2.53
6      4.08       3.47       4.79       3.28
7      2.93       3.62       2.68       3.65
8      2.42       3.36       2.25       3.38
9      2.84       2.58       2.65       2.54
10     4.09       1.95       4.76       1.97
11     2.91       1.78       2.61       1.88
12     2.34       1.77       2.21       1.92
13     2.71       2.92       2.58       2.96
14     4.08       2.58       4.77       2.33
15     3.09       1.80       2.61       1.70
16     2.44       1.62       2.38       1.75
17     2.82       1.84       2.71       1.96
18     4.25       3.35       4.92       3.57
19     3.33       3.44       2.79       3.31
20     3.03       3.01       2.96       3.13
21     4.07       4.53       4.98       3.89
22     2.92       2.62       2.61       2.61
23     2.74       3.10       2.52       2.86
24     3.63       2.44       4.28       2.47
25     2.23       2.51       2.03       2.35
26     1.37       2.25       1.27       2.25
27     1.02       1.97       0.87       1.80
total  79.3       75.3       80.7       73.9
====== ========== ========== ========== ==========

8 Test
======

In test mode (``test_mode`` high) the reset ports reach the registers directly
and ``scan_en`` opens every clock gate. Sixteen chains run from ``scan_in[i]``
to ``scan_out[i]``, and hops between the clock domains pass through lockup
latches. The chains invert where the scan flop has only an inverted output.
The table below gives each chain as the scan shift check traced and
simulated it on the final netlist of 1.0 (release run R34). The chain report
that the flow writes (``build/place/chains.txt``) lists every element in
shift order.

======== ======= ============ ========= =======================
Chains   Flops   Output       Lockups   Shift
======== ======= ============ ========= =======================
0 to 3   561     inverted     0         ``clk``
4        561     inverted     2         ``clk`` and ``pclk``
5 to 6   561     inverted     0         ``clk``
7 to 15  560     true         0         ``clk``
======== ======= ============ ========= =======================

9 Release 1.1
=============

Release 1.1 draws the test bypass of both reset synchronizers from two kit
cells, an INVx1 and an AO22x1 (specification, section Resets). In release 1.0
synthesis builds the core's bypass from an OA222 whose consensus term keeps
a timing arc from ``rst_n`` to every register of the core with ``test_mode``
low. The change is made by ECO on the routed 1.0 database: the two bypass
gates and the ``test_mode`` inverter that only they read are removed, the four
new cells take their places and select the same two nets as the gates did,
no other cell moves, and the 9 nets whose pins changed are routed again
(release run R34). The function of the block is unchanged. The views compare
with those of release 1.0 as below.

=================== ==========================================================
View                Release 1.1 against 1.0
=================== ==========================================================
abstract LEF        equal, byte for byte (checked by ``make eco1-checks``)
pin order           equal, byte for byte (checked by ``make eco1-checks``)
Liberty             rebuilt from the 1.1 database. ``rst_n`` has a setup arc
                    against ``clk`` only, to the first synchronizer stage,
                    where in 1.0 it reaches every register of the core. Its
                    setup arc against ``pclk`` is gone
netlist, GDS, SPEF  four cells added, three removed, 9 nets routed again and
                    one removed
SDC                 the same constraints. The port delays of each clock refer
                    to the register nearest the mean arrival of that clock's
                    registers, as in 1.0
=================== ==========================================================

A top level that balanced its tree or closed its timing on the 1.0 views
needs no change for 1.1: pins, outline, clock tree and the clock arrivals of
section 3 are those of 1.0.

10 Release 2.0, the 1 GHz Grade
===============================

Release 2.0 runs ``clk`` at 1 GHz and is otherwise a drop-in replacement for
release 1.0: the same outline (332.64 x 133.11 um), pins, pin order, supply
strap ends and pitch, so the top level's floorplan, grid and routing do not
change. Its RTL is that of release 1.1, laid out from synthesis with RVT,
LVT and SLVT cells, and its grid inside the block is denser than 1.0's
(specification, section Speed Grade at 1 GHz). Its views are in
``build/grade_1ghz/final/views/`` and compare with those of 1.0 as below.
Release 2.0 is signed off by the release run R34.

=================== ==========================================================
View                Release 2.0 against 1.0
=================== ==========================================================
abstract LEF        outline and pins equal byte for byte. The obstructions
                    add the SLVT implant layers and the grade's own straps
                    (checked by ``make grade-checks``)
pin order           equal, byte for byte (checked by ``make grade-checks``)
Liberty             rebuilt at SS, TT and FF from the 2.0 database, with
                    ``clk`` at 1.0 ns
SDC                 ``clk`` at 1,000 ps, the reset and crossing bounds at one
                    ``clk`` period, and every port budget unchanged. The
                    stream ports keep 470 ps of the switch core, so the block
                    has 495 ps on each stream path where 1.0 had 671 ps
netlist, GDS, SPEF  a new layout: 56,043 standard cells, 3.2% of them SLVT
=================== ==========================================================

The mean clock arrival at the block's registers is 344 ps for ``clk`` and
371 ps for ``pclk`` at SS, and every port register arrives within 12.4 ps of
its clock's mean (R34). The ``clk`` arrival is 25 ps shorter than 1.0's, so a
top level balanced on the 1.0 views must be balanced again on the 2.0
Liberty.

With the workload at 1 GHz the block draws 114.8 mW at the slow corner,
182.1 mA on each rail at 0.63 V (R34). The macros count their typical
Liberty power plus the specification's figures scaled by the clock, as
below.

=========================== ===== ============== ===================
Macro                       Count Assumed (mW)   Workload (mW, all)
=========================== ===== ============== ===================
``fakeregfile_32x46``       7     1.18 each      46.9
``fakeregfile_128x64``      8     1.76 each      20.6
``fakeram_256x128``         4     3.53 each      16.0
``fakeram_256x64``          5     2.35 each      15.1
standard cells              ---   ---            16.1
=========================== ===== ============== ===================

Fed at its strap ends alone, the block's own static drop is 16.7 mV on VDD
(2.65%) and 16.5 mV on VSS (2.62%), both at a state register file of the
east inner column. The table below gives the current of each strap end in
mA, pair 0 at the west edge, for releases 1.x (section 7.2) and 2.0 beside
each other, from the drop analyses of R34 (``make ir-decompose
RUN=build/signoff/grade``). Each rail carries 182.1 mA against 154.6 mA in
1.x (+18%). About 52% of each rail enters at the south ends, where the
delay-line slices sit.

====== ========= ========= ========= ========= ========= ========= ========= =========
Pair   VDD S 1.x VDD S 2.0 VDD N 1.x VDD N 2.0 VSS S 1.x VSS S 2.0 VSS N 1.x VSS N 2.0
====== ========= ========= ========= ========= ========= ========= ========= =========
0      1.06      1.10      2.63      3.16      1.10      1.26      2.84      3.47
1      1.42      1.51      2.53      2.87      1.40      1.65      2.29      2.75
2      2.09      2.32      2.80      3.32      2.22      2.79      2.92      3.46
3      3.61      4.51      2.34      2.75      4.49      4.27      2.34      2.81
4      2.81      3.24      3.91      4.50      2.56      3.25      3.39      4.10
5      2.94      3.37      2.55      2.96      2.72      3.46      2.53      2.98
6      4.08      5.07      3.47      4.01      4.79      4.72      3.28      3.89
7      2.93      3.51      3.62      4.20      2.68      3.59      3.65      4.35
8      2.42      3.06      3.36      4.17      2.25      3.13      3.38      4.26
9      2.84      3.44      2.58      3.00      2.65      3.51      2.54      3.01
10     4.09      5.14      1.95      1.99      4.76      4.63      1.97      2.05
11     2.91      3.47      1.78      1.78      2.61      3.50      1.88      1.98
12     2.34      2.77      1.77      1.89      2.21      2.94      1.92      2.11
13     2.71      3.21      2.92      3.42      2.58      3.36      2.96      3.54
14     4.08      5.19      2.58      2.93      4.77      4.68      2.33      2.72
15     3.09      3.65      1.80      1.83      2.61      3.38      1.70      1.83
16     2.44      2.79      1.62      1.63      2.38      3.08      1.75      1.85
17     2.82      3.23      1.84      1.95      2.71      3.40      1.96      2.17
18     4.25      5.45      3.35      3.96      4.92      5.08      3.57      4.31
19     3.33      4.06      3.44      4.26      2.79      3.75      3.31      4.25
20     3.03      3.55      3.01      3.69      2.96      3.94      3.13      3.99
21     4.07      5.05      4.53      5.33      4.98      4.76      3.89      4.82
22     2.92      3.38      2.62      3.19      2.61      3.35      2.61      3.18
23     2.74      3.18      3.10      3.63      2.52      3.25      2.86      3.44
24     3.63      4.56      2.44      2.86      4.28      4.24      2.47      3.02
25     2.23      2.57      2.51      2.97      2.03      2.59      2.35      2.88
26     1.37      1.50      2.25      2.65      1.27      1.53      2.25      2.70
27     1.02      1.09      1.97      2.28      0.87      0.99      1.80      2.11
total  79.3      95.0      75.3      87.2      80.7      94.1      73.9      88.1
====== ========= ========= ========= ========= ========= ========= ========= =========

The hold margins inside the block are +12.3 ps at FF, +20.9 ps at TT and
+37.4 ps at SS in both modes. No run of this project has timed the block
flat inside a top level, so how much of the FF margin a top's flat timing
keeps is not known here; the top level should check hold flat at FF on
the scan hops, where the block's margin is least.

The reset value of ``TIME_PRESCALE`` stays 849, that of release 1.1, which
gives a tick of 850 core cycles: 0.85 us at 1 GHz. Software writes 999 to
``TIME_PRESCALE`` after each core reset and before it enables the block, so
that a tick is 1 us as on releases 1.0 and 1.1, where the reset value is
right and no write is needed. Without that write, every window and timeout
that a table gives in 1 us ticks is 15% shorter: connections age 15% sooner,
and a policed flow may send 1/0.85, 1.18 times, the frames per second that
its rate and window allow. The bench's run ``aging`` writes 999 at 1.0 ns and
reads 100 ticks, within one, over 100,000 core cycles (specification,
section Time base).

11 Release 2.1
==============

Release 2.1 is the 1 GHz grade whose ``TIME_PRESCALE`` resets to 999, so
that a tick is 1 us from reset and the boot and safety software shared with
1.x writes nothing (specification, sections Time Base of the grade and Spare
Cells). Every other register, reset value, port and budget is that of 2.0.
Software written for 2.0 also runs on 2.1, since its write of 999 changes
nothing there.

The block is laid out as a base with spare cells, and the change is then
made in metal and vias alone on the routed base: five spare gates, an OR2x2
with the active-high core reset in front of ``TIME_PRESCALE`` bits 1, 2, 5 and
7 and an AND2x2 with the active-low reset in front of bit 4. No cell is
added, removed, moved or resized, and the 17 nets whose pins changed are
routed again (R34). The views compare with those of 2.0 as below.

=================== ==========================================================
View                Release 2.1 against 2.0
=================== ==========================================================
abstract LEF        outline and pins equal to 1.0's byte for byte, the
                    obstructions those of the new layout (checked by
                    ``make ge1-checks``)
pin order           equal to 1.0's, byte for byte (``make ge1-checks``)
Liberty             rebuilt at SS, TT and FF from the 2.1 database
SDC                 the same constraints as 2.0
netlist, GDS, SPEF  a new layout with 833 spare cells (49 groups of 17)
=================== ==========================================================

A top level balanced on the 2.0 views must be balanced again on the 2.1
Liberty, since the cells were placed and the clock tree built again.

Release 2.1 is signed off by the release run R34. Its figures at sign-off:
setup slack +32.1 ps at SS, hold +26.8, +13.6 and +5.2 ps at SS, TT and FF,
115.1 mW for the workload at 1 GHz at SS (an estimate, as for 2.0), static
drop 2.66% on VDD and 2.63% on VSS at SS, port register skew 13.4 ps, and
57,299 standard cells, 833 of them spares.

11.1 Spare Cells for a Later Metal Fix
--------------------------------------

The base carries 49 groups of spare cells, one at each point of an 11 x 5
grid over the core (30.24 um by 27.0 um), but for six points of the top row
that lie inside the north macros. Each group is a row of 17 RVT cells named
``spare_<column>_<row>_<kind>``: one TIELOx1 (``_tie``), two INVx1, one BUFx2,
two each of NAND2x1, NOR2x1, AND2x2 and OR2x2, and one each of AOI21x1,
OAI21x1, XOR2x1, AO22x1 and DFFHQNx1. ``build/grade_1ghz_spare/spares/spares.txt``
lists each group's place. Every input, the flop's D and CLK included, is tied
to the group's TIELOx1 through its net ``spare_<column>_<row>_zero``, and every
output is open. The gates and tie nets are dont_touch, every spare is fixed
in place, and the flop is in no scan chain and no clock tree.

A later fix follows the rules of the specification (section Spare Cells, Use
in a Metal Fix): it takes the nearest spares of the kind it needs, releases
them and their tie net from dont_touch for the edit, moves only their
connections, runs no repair, and shows in its frozen check that no cell was
added, removed, moved or resized. On R34's layout 48 cells lie more than
32 um from a group's centre, the farthest a clock buffer 54.6 um away
(``scripts/spare_reach.py``), and a fix at such a cell needs a new base. On the base before the kept flags (run R28c) every
pin of every spare was routed once on a copy of the base (``make
spare-access``), and with all 49 spare flops clocked from their nearest leaf
net of ``clk`` hold fell from +13.1 to +9.4 ps and no slew passed 320 ps
(``make spare-flop-trial``); neither study was repeated on R34's base.

12 Release 3.0, the Compact Outline
===================================

Release 3.0 is the release 1.1 function at 850 MHz in a die of 80% of 1.0's
area (specification, section Compact Outline). Its ports, clocks, resets,
registers, budgets and modes are those of 1.1, so software and the switch
core's lanes need no change. The top level changes where the table below
says.

=================== ==========================================================
Item                Release 3.0 against 1.x
=================== ==========================================================
outline             296.784 x 119.34 um (35,418 um2), against
                    332.64 x 133.11 um
stream pins         south edge, M5, 0.432 um apart (0.48 um in 1.x), lane 0
                    from the west and the same order; the row spans 269.6 um,
                    centred, from x = 13.836 um
north pins          the same group and 0.48 um pitch, centred on the new
                    north edge (y = 119.34 um)
supply pins         the M7 strap ends at 12k + 5.4 um (VDD) and 12k + 6.6 um
                    (VSS) from the west edge, 25 pairs on each edge (28 in
                    1.x), 0.544 um wide and deep
pin order view      1.1's pins and edges in 1.1's order, with the new places
                    (checked by ``make compact-checks``)
abstract LEF        a new outline, pins and obstructions
Liberty, SDC        Liberty rebuilt at SS, TT and FF from the 3.0 database;
                    the same constraints as 1.1
netlist, GDS, SPEF  a new layout with 886 spare cells
=================== ==========================================================

The top-level grid must meet all 50 strap ends of each rail. With the
testbench's workload the block draws 98.7 mW at the slow corner in the
release run R34, 156.6 mA on each rail at 0.63 V, of which the south strap
ends take 82.1 mA of VDD and 87.3 mA of VSS and the north ends 74.5 and 69.4 mA. No strap end carries more than
4.9 mA (VDD, north, at x = 53.4 um) or 5.6 mA (VSS, south, at x = 234.6 um). The drop inside the block was 18.0 mV on VDD (2.86%) and 17.7 mV on
VSS (2.81%) at 0.63 V with every strap end held at the supply, so the top
level's own drop to the strap ends adds to it. The strap end currents come
from the same run's resistive network, read at the M7 segments that join
each pin (``make ir-decompose``).

A top level balanced on the 1.x views must be balanced again on the 3.0
Liberty, since the clock tree is new (mean ``clk`` arrival 369 ps at SS).

Release 3.0 is signed off by the release run R34, but for its own spare
access check (section 12.1).

12.1 Spare Cells
----------------

The 3.0 layout carries 62 spare groups. 41 are full groups of 2.1's 17 cells
(section 11.1), on a grid of 10 x 5 points 30.24 um by 27.0 um apart and in
the middle of each grid cell between the state columns, named
``spare_<column>_<row>_<kind>`` by grid column and row, the centre groups
from column 30. 21 are smaller groups of nine cells in the pin channels of
the key, policy, state and displacement macros: a TIELOx1, two INVx1, BUFx2,
NAND2x1, NOR2x1, AND2x2, OR2x2 and AO22x1, numbered from column 20 in the
order of their macros' names, with the channel's share as the row. A group
without a flop is a channel group. ``build/compact/spares/spares.txt`` lists
every group's place. Every cell of the layout lies within 28.0 um of a
group's centre, the channel cells included (``scripts/spare_reach.py``), and
routing every spare pin at once on a copy of R34's final database left 64
router markers (``make compact-checks``), 55 of them beside the east
delay-line slices and one on a spare's net, so the spares there are not
shown usable. A fix follows the rules of section 11.1, with the detour
bounds of the specification's section Compact Outline, which rest on the
worst case of the detour studies of 2.1's base and of 3.0 itself (62.3 ps
over the wire term).

13 Open Items
=============

The items below are open or rest on estimates. None of them is a failing
check.

- The SRAM and register-file macros have typical views only. Their timing at
  SS and FF is derated, and the power and static drop rest on their typical
  Liberty power plus the specification's figures, so these are estimates.
- Power and drop are analysed at the slow corner, 0.63 V, with the macros'
  typical Liberty power plus the specification's figures, and without glitch
  power.
- In release 1.0 the crossing of ``rst_n`` is listed in the sign-off
  configuration with its reason and is not verified by the crossing check,
  because the bypass gate joins the raw port to the core's reset net. In
  release 1.1 the crossing check verifies it as a reset synchronizer.
- Scan shift is checked by simulation of every chain on the final netlist.
  No ATPG pattern set is delivered.
- Release 2.0 keeps the reset value of ``TIME_PRESCALE`` of 1.1, so its tick
  is 0.85 us until software writes 999 (section 10). Release 2.1 resets it to
  999 (section 11).
- No trial fix with an x1 spare at its farthest place was run on the 2.1
  base, and the cells beside the north macros are out of the spares' reach
  (section 11.1). A trial that clocks all 49 spare flops from their nearest
  ``clk`` leaves kept hold at +9.4 ps (``make spare-flop-trial``).
- Hold at FF inside the block is +12.3 ps in 2.0 and +5.2 ps in 2.1, and no
  flat timing of the block inside a top level was run here (section 10).
- The bench checks the kept flags of every group of 16 entries at one entry
  each, the first entry of 17 groups, and the reset edge in banks 1 to 7.
  Groups 0 to 9 and bank 0 are passed by the sweep before the first APB
  access after a reset can land, so their first entries and bank 0's write
  enable are not checked that way.
- The Murphi model of the state pipeline has no kept flags, and it lets every
  operation write back, where APB reads and frames that are not judged now
  write nothing.
- A fix on an endpoint of 3.0 with less than about 100 ps of setup slack
  cannot take any spare's detour and must be made off its critical path
  (section 12.1).
- On 3.0, routing every spare pin at once leaves 64 router markers, so its
  own spare access check fails (section 12.1).
