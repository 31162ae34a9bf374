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

The table below gives the mean clock arrival at the block's registers, from
the clock pin, at each corner (run table, R20). Every ``clk`` port register
arrives within 14.8 ps of that mean and every ``pclk`` port register within
1.5 ps. The top-level tree balances the block's clock pins against the switch
core's registers by these figures, which the block's Liberty also carries.

======== ============ ============ ============
Clock    SS (ns)      TT (ns)      FF (ns)
======== ============ ============ ============
``clk``  0.407        0.289        0.223
``pclk`` 0.431        0.300        0.225
======== ============ ============ ============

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
clock-to-output delay). On R20 the largest difference was 8.1 ps against a
limit of 10.7 ps, at the hold arc of ``m_axis_tready`` at SS, whose one gate
drives a load below its table's first index, where the two timers differ.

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

With the testbench's workload the block draws 100.5 mW at the typical corner
(run table, R20). Each macro counts its Liberty power plus the figure that
the specification assumes for its kind, as the table below gives.

=========================== ===== ============== ===================
Macro                       Count Assumed (mW)   Workload (mW, all)
=========================== ===== ============== ===================
``fakeregfile_32x46``       7     1.0 each       40.0
``fakeregfile_128x64``      8     1.5 each       17.7
``fakeram_256x128``         4     3.0 each       13.7
``fakeram_256x64``          5     2.0 each       13.0
standard cells              ---   ---            16.2
=========================== ===== ============== ===================

With each rail fed at its strap ends alone, the block's own static drop is
16.5 mV on VDD (2.35%) and 16.9 mV on VSS (2.42%), both at a state register
file of the inner columns. That is the part of the 3% budget that the block
uses, and the top level's drop adds to it. The table below gives the current
of each strap end in mA, pair 0 at the west edge, from the drop analysis of
R20 (``make ir-decompose``).

====== ========== ========== ========== ==========
Pair   VDD south  VDD north  VSS south  VSS north
====== ========== ========== ========== ==========
0      0.96       2.36       0.99       2.55
1      1.28       2.28       1.26       2.06
2      1.89       2.52       2.01       2.63
3      3.25       2.12       4.05       2.12
4      2.53       3.53       2.30       3.07
5      2.65       2.33       2.46       2.31
6      3.79       3.19       4.46       3.02
7      2.85       3.37       2.63       3.39
8      2.46       3.15       2.28       3.16
9      2.84       2.45       2.64       2.40
10     3.93       1.83       4.55       1.85
11     2.81       1.64       2.52       1.73
12     2.24       1.59       2.13       1.72
13     2.52       2.59       2.40       2.62
14     3.69       2.29       4.32       2.07
15     2.81       1.62       2.39       1.54
16     2.28       1.48       2.23       1.61
17     2.69       1.69       2.58       1.80
18     3.97       3.08       4.59       3.27
19     3.17       3.17       2.67       3.05
20     2.86       2.79       2.79       2.90
21     3.83       4.23       4.69       3.63
22     2.86       2.44       2.56       2.42
23     2.66       2.86       2.43       2.63
24     3.40       2.25       3.99       2.28
25     2.10       2.31       1.91       2.16
26     1.28       2.05       1.19       2.05
27     0.96       1.80       0.82       1.65
total  74.6       69.0       75.8       67.7
====== ========== ========== ========== ==========

8 Test
======

In test mode (``test_mode`` high) the reset ports reach the registers directly
and ``scan_en`` opens every clock gate. Sixteen chains run from ``scan_in[i]``
to ``scan_out[i]``, and hops between the clock domains pass through lockup
latches. The chains invert where the scan flop has only an inverted output.
The table below gives each chain as the scan shift check traced and
simulated it on the final netlist (run table, R20). The chain report that the
flow writes (``build/place/chains.txt``) lists every element in shift order.

======== ======= ============ ========= =======================
Chains   Flops   Output       Lockups   Shift
======== ======= ============ ========= =======================
0 to 5   497     inverted     0         ``clk``
6        496     true         2         ``clk`` and ``pclk``
7 to 15  496     true         0         ``clk``
======== ======= ============ ========= =======================

9 Release 1.1
=============

Release 1.1 draws the test bypass of both reset synchronizers from two kit
cells, an INVx1 and an AO22x1 (specification, section Resets). In release 1.0
synthesis had built the core's bypass from an OA222 whose consensus term kept
a timing arc from ``rst_n`` to every register of the core with ``test_mode``
low. The change was made by ECO on the routed 1.0 database: the two bypass
gates and the inverter that only they read were removed, the four new cells
took their places, no other cell moved, and the 10 nets whose pins changed
were routed again (run table, R22). The function of the block is unchanged. The
views compare with those of release 1.0 as below.

=================== ==========================================================
View                Release 1.1 against 1.0
=================== ==========================================================
abstract LEF        equal, byte for byte (checked by ``make eco1-checks``)
pin order           equal, byte for byte (checked by ``make eco1-checks``)
Liberty             rebuilt from the 1.1 database. ``rst_n`` has a setup arc
                    against ``clk`` only, to the first synchronizer stage:
                    -194 ps at SS, against 586 ps in 1.0, where it reached
                    every register of the core. Its setup arc against ``pclk``
                    is gone. The arcs from ``rst_n`` to ``s_axis_tready`` and
                    ``m_axis_tvalid`` are up to 11.5 ps faster, and every
                    other table is within 13.4 ps of 1.0's
netlist, GDS, SPEF  four cells added, three removed, 10 nets routed again and
                    one removed
SDC                 the same constraints. The ``pclk`` port delays refer to
                    ``u_apb_if.req_wdata[13]`` in place of ``req_wdata[18]``.
                    Each is the register nearest the mean arrival of all
                    ``pclk`` registers, 432.01 ps at SS in both releases. The
                    reason given for the shift-mode reset exception now says
                    that the bypass drives every register from the port and
                    that the resets are held still while the chains shift
=================== ==========================================================

A top level that balanced its tree or closed its timing on the 1.0 views
needs no change for 1.1: pins, outline, clock tree and the clock arrivals of
section 3 are those of 1.0, and the sign-off timing figures of the block are
unchanged to 0.1 ps (R22).

10 Release 2.0, the 1 GHz Grade
===============================

Release 2.0 runs ``clk`` at 1 GHz and is otherwise a drop-in replacement for
release 1.0: the same outline (332.64 x 133.11 um), pins, pin order, supply
strap ends and pitch, so the top level's floorplan, grid and routing do not
change. Its RTL is that of release 1.1, laid out again from synthesis with
RVT, LVT and SLVT cells (specification, section Speed Grade at 1 GHz). Its
views are in ``build/grade_1ghz/final/views/`` and compare with those of 1.0
as below. Release 2.0 is signed off by the release run R27 of commit
e542417, whose database and views are bit for bit those of R25 and R26,
and the release runs R28 of da19a3e and R29 of 87db03d rebuilt them bit for
bit again.

=================== ==========================================================
View                Release 2.0 against 1.0
=================== ==========================================================
abstract LEF        outline and pins equal byte for byte. The obstructions
                    add the SLVT implant layers (checked by
                    ``make grade-checks``)
pin order           equal, byte for byte (checked by ``make grade-checks``)
Liberty             rebuilt at SS, TT and FF from the 2.0 database, with
                    ``clk`` at 1.0 ns
SDC                 ``clk`` at 1,000 ps, the reset and crossing bounds at one
                    ``clk`` period, and every port budget unchanged. The
                    stream ports keep 470 ps of the switch core, so the block
                    has 495 ps on each stream path where 1.0 had 671 ps
netlist, GDS, SPEF  a new layout: 52,297 standard cells, 4.0% of them SLVT
=================== ==========================================================

The table below gives the mean clock arrival at the block's registers at
each corner, as the sign-off clock check of run R25 measured it. Every
``clk`` port register arrives within 11.8 ps of that mean and every ``pclk``
port register within 5.0 ps. The arrivals are 26 to 58 ps shorter than
those of 1.0, so a top level balanced on the 1.0 views must be balanced again
on the 2.0 Liberty.

======== ============ ============ ============
Clock    SS (ns)      TT (ns)      FF (ns)
======== ============ ============ ============
``clk``  0.355        0.254        0.197
``pclk`` 0.373        0.262        0.199
======== ============ ============ ============

With the workload at 1 GHz the block draws 117.7 mW at the typical corner,
about 168 mA on each rail at 0.7 V (run R25). The macros count their
Liberty power plus the specification's figures scaled by the clock, as
below.

=========================== ===== ============== ===================
Macro                       Count Assumed (mW)   Workload (mW, all)
=========================== ===== ============== ===================
``fakeregfile_32x46``       7     1.18 each      46.9
``fakeregfile_128x64``      8     1.76 each      20.5
``fakeram_256x128``         4     3.53 each      16.1
``fakeram_256x64``          5     2.35 each      15.1
standard cells              ---   ---            19.0
=========================== ===== ============== ===================

Fed at its strap ends alone, the block's own static drop is 19.2 mV on VDD
(2.74%) and 19.3 mV on VSS (2.76%), both at state register files of the
inner columns. The table below gives the current of each strap end in mA,
pair 0 at the west edge, for releases 1.x (section 7.2, run R20) and 2.0
beside each other. The 2.0 figures come from the grade's sign-off drop
analysis of run R27, split by the same script (``make ir-decompose
RUN=build/signoff/grade``), which gave the same currents from R26's.
Each rail carries 168.1 mA against 143.6 mA in 1.x (+17%), and the
largest strap end 5.42 mA (VSS south of pair 18) against 4.69 mA. The
north-south split is about the same as in 1.x: 52% of each rail enters at
the south ends, where the delay-line slices sit.

====== ========= ========= ========= ========= ========= ========= ========= =========
Pair   VDD S 1.x VDD S 2.0 VDD N 1.x VDD N 2.0 VSS S 1.x VSS S 2.0 VSS N 1.x VSS N 2.0
====== ========= ========= ========= ========= ========= ========= ========= =========
0      0.96      1.11      2.36      2.76      0.99      1.16      2.55      2.98
1      1.28      1.50      2.28      2.66      1.26      1.47      2.06      2.41
2      1.89      2.21      2.52      2.93      2.01      2.34      2.63      3.06
3      3.25      3.79      2.12      2.45      4.05      4.72      2.12      2.45
4      2.53      2.94      3.53      4.09      2.30      2.67      3.07      3.55
5      2.65      3.06      2.33      2.69      2.46      2.84      2.31      2.66
6      3.79      4.36      3.19      3.67      4.46      5.12      3.02      3.48
7      2.85      3.20      3.37      3.87      2.63      2.94      3.39      3.91
8      2.46      2.69      3.15      3.65      2.28      2.50      3.16      3.67
9      2.84      3.12      2.45      2.89      2.64      2.91      2.40      2.84
10     3.93      4.49      1.83      2.27      4.55      5.22      1.85      2.29
11     2.81      3.30      1.64      2.13      2.52      2.98      1.73      2.24
12     2.24      2.71      1.59      2.15      2.13      2.57      1.72      2.30
13     2.52      3.04      2.59      3.30      2.40      2.90      2.62      3.34
14     3.69      4.44      2.29      2.88      4.32      5.18      2.07      2.62
15     2.81      3.46      1.62      2.04      2.39      2.94      1.54      1.93
16     2.28      2.87      1.48      1.84      2.23      2.80      1.61      1.98
17     2.69      3.27      1.69      2.03      2.58      3.12      1.80      2.15
18     3.97      4.70      3.08      3.61      4.59      5.42      3.27      3.84
19     3.17      3.64      3.17      3.69      2.67      3.06      3.05      3.55
20     2.86      3.30      2.79      3.20      2.79      3.21      2.90      3.34
21     3.83      4.37      4.23      4.86      4.69      5.34      3.63      4.17
22     2.86      3.17      2.44      2.81      2.56      2.83      2.42      2.78
23     2.66      2.98      2.86      3.30      2.43      2.74      2.63      3.04
24     3.40      3.90      2.25      2.60      3.99      4.59      2.28      2.63
25     2.10      2.41      2.31      2.67      1.91      2.19      2.16      2.49
26     1.28      1.47      2.05      2.38      1.19      1.37      2.05      2.38
27     0.96      1.10      1.80      2.09      0.82      0.94      1.65      1.91
total  74.6      86.6      69.0      81.5      75.8      88.1      67.7      80.0
====== ========= ========= ========= ========= ========= ========= ========= =========

The hold margins inside the block are +8.1 ps at FF, +17.8 ps at TT and
+32.3 ps at SS in both modes. No run of this project has timed the block
flat inside a top level, so how much of the FF margin a top's flat timing
keeps is not known here; the top level should check hold flat at FF on
the scan hops into window slices, where the block's margin is least.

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

The block was laid out again as a base with spare cells, and the change was
then made in metal and vias alone on the routed base: five spare gates, an
OR2x2 with the active-high core reset in front of ``TIME_PRESCALE`` bits 1,
2, 5 and 7 and an AND2x2 with the active-low reset in front of bit 4, 15 to
20 um from their flops. No cell was added, removed, moved or resized, and
the 15 nets whose pins changed were routed again. The views compare with
those of 2.0 as below.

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

Release 2.1 is signed off by the release run R28 of commit da19a3e, whose
database, netlist and views are bit for bit those of the development run
R28d, and whose GDS differs from R28d's in its date fields alone. Its
figures at sign-off: setup slack +58.8 ps at SS, hold +32.9, +21.3 and
+12.6 ps at SS, TT and FF, 117.4 mW for the workload at 1 GHz at TT
(estimated, as for 2.0), static drop 2.75% on each rail, port register skew
12.6 ps, and 52,184 standard cells, 833 of them spares. The same run rebuilt
1.0, 1.1 and 2.0 bit for bit, but for the GDS date fields, and signed them
off again. The release run R29 of commit 87db03d, with the revised
testbench, rebuilt all four releases in the same way and signed each of
them off again with the same figures.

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
added, removed, moved or resized. Every logic cell lies within 28.6 um of a
group's centre. The banks' clock gates and the hold buffers beside the north
macros lie up to 57 um away, and a fix there needs a new base. Every pin of
every spare was routed once on a copy of the base (``make spare-access``), so
none is blocked by the straps. A spare flop takes its clock from the nearest
leaf net of ``clk``: with all 49 so clocked on a copy of the base, hold fell
from +13.1 to +9.4 ps and no slew passed 320 ps (``make spare-flop-trial``),
while the farthest leaves broke both.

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
testbench's workload the block draws 101.0 mW at TT in the sign-off runs
R31e and R32, 144.3 mA on each rail, of which the south strap ends take
75.2 mA of VDD and 80.0 mA of VSS and the north ends 69.1 and 64.3 mA. No
strap end carries more than 4.5 mA (VDD) or 5.2 mA (VSS), both at the west
policy and state columns. The drop inside the block was 16.8 mV on VDD
(2.40%) and 16.4 mV on VSS (2.34%) with every strap end held at the supply,
so the top level's own drop to the strap ends adds to it. The strap end
currents come from the same run's resistive network, read at the M7
segments that join each pin.

A top level balanced on the 1.x views must be balanced again on the 3.0
Liberty, since the clock tree is new (mean ``clk`` arrival 339 ps at SS).

Release 3.0 is signed off by the release run R32 of commit 435a932
(``make signoff`` and ``signoff run --release``), whose layout is bit for bit
that of the development run R31d, the GDS date fields aside.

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
every spare pin was routed once on a copy of the final database (``make
compact-checks``). A fix follows the rules of section 11.1, with the detour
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
- The drop is analysed at the typical corner, where sign-off judges it. At the
  slow corner only a bound is given (specification, section Power Grid).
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
- Hold at FF inside the 2.0 block is +8.1 ps, and no flat timing of the
  block inside a top level was run here (section 10).
- A fix on an endpoint of 3.0 with less than about 100 ps of setup slack
  cannot take any spare's detour and must be made off its critical path
  (section 12.1).
