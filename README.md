# Vouzela-FW

Vouzela-FW is the stateful frame firewall on the 256-bit AXI4-Stream of a
vehicle gateway's switch core. Every frame waits a fixed 19 cycles in a delay
line while a header extractor builds a 128-bit key through a byte crossbar, a
perfect-hash lookup finds the flow's entry, and a flow-state unit polices its
rate, checks its freshness counter and tracks its connection. Permitted frames
leave with their verdict in TUSER, and all others are removed. Software loads
the tables and reads the drop counters over APB. The block is one flat level,
`vouzela_fw`, in ASAP7 with the metal stack cut to M7, at 850 MHz, with 24
SRAM macros, in a 1 GHz speed grade of the same footprint, and at 850 MHz in
a compact outline of 80% of that area (release 3.0).

![Routed layout](doc/layout.png)

The picture shows the routed block with the supply straps hidden: key and
policy banks along the north edge, the state register files and the
displacement table at the centre, the seven delay-line slices on the south
core edge above their lanes, and the stream pins on the south edge.

## Releases

| Release | Change | Built by | Signed off by |
|---|---|---|---|
| 3.0 | compact outline: the 1.1 function at 850 MHz in a 296.784 x 119.34 um die (35,418 um2, 80% of 1.0's) with 886 spare cells, laid out from synthesis of the 1.1 RTL (`flow/compact.mk`, `flow/compact.tcl`) | `make compact-final`, views in `build/compact/final/` | R34, `signoff/vouzela_fw_compact.toml`; not signed off on its own spare access check |
| 2.1 | `TIME_PRESCALE` resets to 999, a 1 us tick at 1 GHz (`eco/grade_1ghz_eco1.patch`), made in metal and vias alone by a scripted ECO (`flow/grade_eco1.tcl`) on a layout of 2.0 that carries spare cells (`flow/spares.tcl`, `flow/grade_spare.mk`); the bench, model and cases of a patched copy (`eco/grade_1ghz_eco1_tests.patch`) | `make ge1-views`, views in `build/grade_1ghz_eco1/final/` | R34, `signoff/vouzela_fw_1ghz_eco1.toml` |
| 2.0 | 1 GHz speed grade: the 1.1 RTL with `clk` at 1 ns (`eco/grade_1ghz.patch`), laid out from synthesis with RVT, LVT and SLVT cells in 1.0's outline, pins and pin order, on a grid of its own (`flow/grade.mk`, `flow/grade_1ghz.tcl`) | `make grade-final`, views in `build/grade_1ghz/final/` | R34, `signoff/vouzela_fw_1ghz.toml` |
| 1.1 | test bypass of both reset synchronizers drawn from kit cells, by ECO on the routed 1.0 database (`eco/eco1.patch`, `flow/eco1.tcl`) | `make eco1-views`, views in `build/eco1/final/` | R34, `signoff/vouzela_fw_eco1.toml` |
| 1.0 | first release | `make final`, views in `build/final/` | R34, `signoff/vouzela_fw.toml` |

`make signoff` builds and signs off all five.

Every release keeps the flow-state table's words across a core reset as
1,024 ticks old or more until their next write-back, through a kept flag per
entry (specification, section Aging), and judges the static drop at the slow
corner, 0.63 V, where the requirements set 3%. The release run R34 (`runs/`,
section 40) built all five from a clean checkout with an empty build folder:
1.0, 2.0 and 2.1 from commit 38288c4, where `make signoff` ended SIGNOFF
PASS on each with every own check passing, and 1.1 and 3.0 again in the same
folder from commits be95d09 and 6573c26, which mend 1.1's ECO, 3.0's listed
scan-chain crossing and 3.0's last repair. The later commits change no
command that the stages of 1.0, 2.0 and 2.1 run, and those three were not
built again at them. Each of the five ends SIGNOFF PASS, and every own check
passes but one: on 3.0 the spare access test, which routes every spare pin
at once on a copy of the final database, leaves 64 router markers, so 3.0 is
**not signed off** on that check of its own (`tb/pending`). `signoff run
--release` was not run on R34's build. Figures that rest on the SRAM and
register-file views (timing through them, power and drop) are estimates,
since those views are typical only. The layouts before the kept flags were
last signed off by R29 (1.0 to 2.1, commit 87db03d) and R32 (3.0, commit
435a932).

## Releases 1.0 and 1.1

Release 1.1 changes no function of the block. In 1.0 synthesis builds each
reset synchronizer's test bypass from one gate, and the core's keeps a
timing arc from `rst_n` to every register of the core in functional mode. In
1.1 an INVx1 and an AO22x1 of `rtl/fw_reset_bypass.v` (in the patch) stand in
each synchronizer, so that `rst_n` reaches only its first synchronizer
stage, the blocked input of the bypass cell and the two handshake gates. The
ECO on the routed 1.0 database removes the two bypass gates and the
test_mode inverter that only they read, adds the four cells in their places,
moves no cell, and routes the 9 nets whose pins changed again (the frozen
check counts 10, with the net that went with the removed inverter). The
abstract LEF and the pin order equal 1.0's, and the Liberty views are
rebuilt from the 1.1 database (`doc/integration.rst`, section 9).

![ECO 1 cells](doc/eco1_cells.png)

The close-up shows the cells of the rows around the two synchronizers in
1.1, without fillers, and the wires of the nets on the new cells alone.

The table gives both releases as R34 measured them.

| Target | Goal | Measured (1.0, R34) | Measured (1.1, R34) | Status |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 1.176 ns (850 MHz) | setup slack +80.3 ps, both modes | +80.3 ps | met |
| Hold, SS, TT and FF | 0 or more | +23.2, +16.2, +9.3 ps in each mode | +23.2, +16.2, +9.3 ps | met |
| Throughput, latency | 425 Mframes/s, at most 20 cycles first beat to first beat | 425.17 Mframes/s, 19 cycles (bench `workload`) | the same | met |
| Bench, coverage, mutants, gate-level runs | all pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs (16 of 16 items), 100% and 100%, 30 of 30 and 20 of 20, 24 of 24 gate-level items | the same, on the patched RTL and bench | met |
| Planted bench faults | every one caught | 7 of 7 | 7 of 7 | met |
| Cells | about 50,000 | 53,237 placed with scan, tree and repair; synthesis gives 38,936, of which the kept flags and their logic take about 3,500 | 53,238 placed, 1.0's cells but for the ECO's | the design's own |
| SLVT share | at most 32% | 0% | 0% | met |
| Outline | 2.5:1 at 46% | 332.64 x 133.11 um (44,278 um2), utilization 47.8% | the same | met |
| Scan chains | 16 within 10% of mean | 16 chains of 560 to 561 flops, all shift | the same | met |
| Static IR drop at SS, 0.63 V | at most 3% per rail (18.9 mV) | VDD 17.7 mV (2.81%), VSS 17.7 mV (2.80%) | VDD 17.7 mV (2.81%), VSS 17.7 mV (2.80%) | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 23.0%, M6 18.0% | the same grid | met |
| No shape on M8, M9, V7, V8 | none | none in the GDS and the abstract LEF | none | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 18.2 ps, 27.6 ps | 18.2 ps, 27.6 ps | met |
| DRC, LVS, routing | clean | clean, 0 router markers | clean, 0 router markers | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, LEF, pin order, Liberty within 6.3 ps of flat timing | the same checks, Liberty within 6.3 ps; LEF and pin order equal to 1.0's | met |
| ECO: cells added, removed, moved | as the patch needs: 4, 3, 0 | --- | 4, 3, 0; 9 nets routed again | met |
| Raw reset reach, functional mode | first stage, bypass input and handshake gates only | `rst_n` reaches 4,765 other endpoints | as required | met (1.1) |
| Power, workload, SS | --- | 97.4 mW | 97.4 mW | --- |

## Release 2.0, the 1 GHz grade

![Routed layout of the 1 GHz grade](doc/layout_1ghz.png)

The grade keeps the bands, macro places, pins and supply pins of 1.0. Its
cells are placed and routed for 1 GHz with RVT, LVT and SLVT cells, and its
grid inside the block is denser than 1.0's: M6 stripes at the strap ends,
four more M7 pairs over each state register file column and wider core M5,
which take its drop at the slow corner within 3% (specification, section
Power Grid of the grade; `make grade-picture` scales the picture down from
the final layout).

At 1 GHz the reset value of `TIME_PRESCALE` (849, that of 1.1) gives a tick
of 0.85 us. Software writes 999 after each core reset so that a tick is 1 us,
as the tables' windows and timeouts assume (specification, section Time
base; `doc/integration.rst`, section 10). Run `aging` checks that 999 gives
ticks of 1,000 core cycles, and its tick marks are counted in core cycles,
so the same case runs at 1.176 ns in 1.x and at 1.0 ns in 2.0.

| Target | Goal (2.0) | Measured (2.0, R34) | Status |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.0 ns (1 GHz) | setup slack +47.2 ps, both modes | met |
| Stream port budget | 495 ps | met within the setup slack | met |
| Hold, SS, TT and FF | 0 or more | +37.4, +20.9, +12.3 ps in each mode | met |
| Throughput, latency | 500 Mframes/s, at most 20 cycles | 500 Mframes/s, 19 cycles (bench `workload` at 1 ns) | met |
| Bench, coverage, mutants, gate-level runs | all pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs at 1.0 ns (16 of 16 items), 100% and 100%, 30 of 30 and 20 of 20, 24 of 24 gate-level items | met |
| Planted bench faults | every one caught | 7 of 7 | met |
| SLVT share | at most 32% | 3.2% of 56,043 cells | met |
| Outline, pins, pin order | those of 1.0 | equal (frozen check, abstract LEF but for its obstructions, pin order) | met |
| Die area | at most 44,278 um2 | 44,278 um2 | met |
| Scan chains | 16 within 10% of mean | 16 chains of 560 to 561 flops, all shift | met |
| Static IR drop at SS, 0.63 V | at most 3% per rail (18.9 mV) | VDD 16.7 mV (2.65%), VSS 16.5 mV (2.62%) | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 26.4%, M6 19.4% | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 12.4 ps, 26.2 ps | met |
| No shape on M8, M9, V7, V8 | none | none | met |
| DRC, LVS, routing | clean | clean, 0 router markers | met |
| Raw reset reach, functional mode | first stage, bypass input and handshake gates only | as required | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, abstract LEF and pin order equal to 1.0's (the LEF but for its obstructions), Liberty within 9.1 ps of flat timing | met |
| Power, workload, SS | --- | 114.8 mW | --- |
| Cells | the design's own | 56,043 standard cells placed | --- |

## Release 2.1: the grade with a 1 us tick from reset

![Spare groups of release 2.1](doc/layout_1ghz_spare.png)

The map shows 2.1's die with its macros (gray), the 49 spare groups (red,
drawn 3 um tall) and the five spares that its fix uses (blue), drawn from its
final DEF by `make spare-picture`.

Release 2.1 is release 2.0 whose `TIME_PRESCALE` resets to 999, so that the
boot and safety software shared with 1.x writes nothing. It is built in two
steps. The grade's flow runs again on 2.0's sources in its own folder, with
one stage after stitching that places 49 groups of 17 spare cells on a grid
of 30.24 by 27.0 um, which gives the spare base. The new reset value is then
made in metal alone on the routed base: four OR2x2 and one AND2x2 spares in
front of the five flops whose reset value changes, with no cell added,
removed, moved or resized (specification, section Spare Cells; integration
notes, section 11).

| Target | Goal (2.1) | Measured (2.1, R34) | Status |
|---|---|---|---|
| Reset value of `TIME_PRESCALE`, tick from reset | 999, 1,000 cycles | 999 after each of two core resets, 1,000 cycles, on the RTL and both netlists (`make reset-tick`) | met |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0, 0 (frozen check against the base: cells, places and fill unchanged); 17 nets routed again | met |
| Equivalence | final netlist equal to the 2.1 RTL | equal (sign-off's equivalence check, 6 of 6 items) | met |
| Core clock, SS with 5% OCV | 1.0 ns | setup slack +32.1 ps, both modes | met |
| Hold, SS, TT and FF | 0 or more | +26.8, +13.6, +5.2 ps | met |
| Throughput, latency | 500 Mframes/s, at most 20 cycles | 500 Mframes/s, 19 cycles | met |
| Bench, coverage, mutants, gate-level runs, planted faults | all pass, 90%, 26 of 30 and 14 of 20, every fault caught | 12 of 12 runs at 1.0 ns on the patched bench, 100% and 100%, 30 of 30 and 20 of 20, 24 of 24 gate-level items, 7 of 7 faults | met |
| SLVT share | at most 32% | 3.1% of 57,299 cells | met |
| Static IR drop at SS, 0.63 V | at most 3% per rail (18.9 mV) | VDD 16.8 mV (2.66%), VSS 16.6 mV (2.63%) | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 26.4%, M6 19.4% | met |
| Outline, pins, pin order | those of 1.0 | equal (frozen check, abstract LEF but for its obstructions, pin order) | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 13.4 ps, 26.4 ps | met |
| DRC, LVS, routing | clean | clean, 0 router markers | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, LEF and pin order checked, Liberty within 7.0 ps of flat timing | met |
| Spare cells | under about 2% of the cells | 833 of 57,299 (1.5%) in 49 groups; 48 cells lie more than 32 um from a group, the farthest 54.6 um (`scripts/spare_reach.py`, which must fail on this layout) | met |
| Cells, power at SS | --- | 57,299 placed, 115.1 mW | --- |

## Release 3.0: the compact outline

![Routed layout of release 3.0](doc/layout_compact.png)

Release 3.0 is the release 1.1 function at 850 MHz in 80% of 1.0's area, for
the cost-down gateway. The picture shows its routed layout without the
supply straps: the key banks, the stacked policy banks and the state
register files along the north edge, the displacement macro beside the west
state columns, and the delay-line slices over their lanes on the south edge.
The outline keeps the 2.5:1 shape and the pin order of 1.x, and the stream
pins stand 0.432 um apart where 1.x has 0.48 um (specification, section
Compact Outline; integration notes, section 12).

![Spare groups of release 3.0](doc/layout_compact_spare.png)

The map shows the 62 spare groups of 3.0 (red): 41 full groups on the grid
and in the centre, and 21 smaller ones in the pin channels of the macro row,
which 2.1 left out of reach.

| Target | Goal (3.0) | Measured (3.0, R34) | Status |
|---|---|---|---|
| Die area | at most 35,422 um2 | 35,418 um2 (296.784 x 119.34 um, ratio 2.487) | met |
| Utilization | the project's own measure | 60.7% of the core at sign-off | --- |
| Core clock, SS with 5% OCV | 1.176 ns | setup slack +62.8 ps, both modes | met |
| Hold, SS, TT and FF | 0 or more | +39.8, +19.4, +11.8 ps | met |
| Throughput, latency | 425 Mframes/s, at most 20 cycles | 425.17 Mframes/s, 19 cycles | met |
| Bench, coverage, mutants, gate-level runs, planted faults | all pass, 90%, 26 of 30 and 14 of 20, every fault caught | 12 of 12 runs (16 of 16 items), 100% and 100%, 30 of 30 and 20 of 20, 24 of 24 gate-level items, 7 of 7 faults | met |
| SLVT share | at most 32% | 0% | met |
| Static IR drop at SS, 0.63 V | at most 3% per rail (18.9 mV) | VDD 18.0 mV (2.86%), VSS 17.7 mV (2.81%) | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 22.9%, M6 15.4% | met |
| M7 strap pairs | every 12 um from the west edge | 25 pairs with pins at both ends, 24 inner pairs | met |
| Ports and pin order | those of 1.1 | equal (frozen check against routed 1.1; pin order by name and edge) | met |
| Pin sides and pitch | stream south, the rest north | 625 south at 0.432 um, 123 north at 0.48 um | met |
| Scan chains | 16 within 10% of mean | 16 chains of 560 to 561 flops, all shift | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 32.7 ps, 31.0 ps | met |
| DRC, LVS, routing | clean | clean, 0 router markers | met |
| Crossings | every one listed | 9 of 9 items, the scan chain end (`u_apb_if.ready` to `scan_out[5]`) listed with its reason | met |
| Spare cells | under 2% of the cells | 886 of 60,023 (1.5%), every cell within 28.0 um of a group (`scripts/spare_reach.py`); **not met**: routing every spare pin at once on a copy of the final database leaves 64 router markers (`make compact-checks`, `tb/pending`) | missed |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, LEF and pin order checked, Liberty within 7.0 ps of flat timing | met |
| Power, workload, SS | --- | 98.7 mW | --- |
| Cells | the design's own | 60,023 placed, 886 of them spares | --- |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of 1.0, lock, design and bench of the patched 1.1 RTL, the test cases regenerated and compared, run `aging` on the prescaler mutants, own-check self-tests, the four-state reset check on the RTL, and the flow through global placement with the floorplan check, strap shares, early sign-off and equivalence, for the 1 GHz grade lock, design and bench, its flow through global placement, the floorplan check and early sign-off, lock, design and bench of 2.1's patched copy, the compact outline's flow through placement with its floorplan check and early sign-off, the reset tick of every release's RTL, the scan outputs of every release's RTL and their bad inputs, the bench in four states and the patches of the planted bench faults |
| `make final` | the whole flow to GDS and the hand-off views (abstract LEF, Liberty for SS, TT and FF, netlist, SPEF per corner, plain SDC by mode, pin order, picture), with the checks of the SDC, LEF, pin order and Liberty views (`doc/integration.rst`) |
| `make signoff` | builds 1.0, the ECO of release 1.1, the 1 GHz grade, the spare base and the ECO of release 2.1, and release 3.0, with their views, side by side (`flow/release.mk`), and runs the whole sign-off of each release with its own checks and planted bench faults as soon as its build is done, two sign-off runs at a time, then the reset tick of every release, the bench in four states on the 1.1, 2.1 and 3.0 netlists and the power-up reset runs; it prints a table of every step with its exit status and minutes |
| `make release` | after `make signoff`, `signoff run --release` on all five configurations, two at a time, each into `build/signoff/release_NAME`; every one must end SIGNOFF PASS |
| `make compact-final` | release 3.0: the patched sources under `build/compact/src`, the whole flow with the spare stage in that folder, and the views with their checks (`make compact-checks` adds the own checks, `make compact-survey` the area survey of the final layout) |
| `make area-survey` | the area, density, routing and bus survey of the routed 1.1 database (`runs/`, section 35) |
| `make dump-check` | the path dump of the 2.0 database against a sign-off run's worst setup and hold paths at each corner, within 1 ps (after `make signoff`) |
| `make grade-final` | release 2.0: the patched sources under `build/grade_1ghz/src`, the whole flow at 1 GHz in that folder, and the views with their checks |
| `make grade-checks` | the grade's own checks: reset X check, scan shift, SLVT share, GDS layers, strap shares, floorplan, reset reach, and the abstract LEF and pin order against 1.0's |
| `make grade-congestion-map` | `doc/congestion_1ghz.png`: the gcells over capacity at the end of global routing, the grade's above 1.x's |
| `make case-mutants` | run `aging` on the RTL and on each prescaler mutant of `tests/cases/prescaler_mutants/`, at 1.0 and 1.176 ns; each mutant must fail it |
| `make grade-paths` | the grade's setup endpoints within 100 ps of failing, by class (`make grade-paths-1.1` for the 1.1 database timed at 1 GHz) |
| `make spare-final` | the 2.1 base: the grade's flow with the spare stage in `build/grade_1ghz_spare` (`make spare-checks`, `spare-paths`, `spare-access` and `spare-flop-trial` for its own checks, endpoint classes, the routing of every spare pin and every spare flop clocked on a copy; `make spare-terms` splits the setup paths of 2.0 and the base into their delay terms, `runs/`, section 30) |
| `make ge1-views` | release 2.1: the patched sources and tests under `build/grade_1ghz_eco1/src`, synthesis of the patched RTL, the ECO on the routed base, the final stage and the views with their checks (`make ge1-checks` adds the own checks) |
| `make reset-tick` | the reset value of `TIME_PRESCALE` and the tick from reset on the RTL and both netlists of every release (`make reset-tick-bad` sees it fail on the 2.0 netlist with 2.1's values) |
| `make scan-tie` | `scan_out` of every release's RTL held at 0000 at both edges of both clocks, in four states, through the resets, functional mode with traffic, shift and capture (`make scan-tie-bad` sees it fail on the 1.0 RTL with the tie removed and with `scan_in` passed through) |
| `make four-state` | the bench in four states from a defined power-up state (`runs/`, section 26); `FOUR_STATE_ARGS='--design FILE RUN'` runs another release's RTL |
| `make four-state-gates` | the same on the final netlists of 1.1 and 2.1, each at its own period (`runs/`, section 32) |
| `make reset-rule` | the power-up reset lengths and orders of the integration notes, in two states from random starts (`runs/`, section 33) |
| `make fault-patches` | the patches of the planted bench faults (`tests/cases/faults/`) compared with those that `scripts/fault_patches.sh` writes |
| `make eco1-views` | release 1.1: the patched RTL, its synthesis, the ECO on the routed 1.0 database, and the 1.1 views with their checks under `build/eco1/final/` |
| `make model` | the Murphi models of the flow-state rules (outside CI, needs the `rumur` package) |
| `make picture` | the README's layout picture from the final layout |
| `make ir-decompose RUN=build/signoff/NAME` | the static drop of a sign-off run split by grid part and by load (a study, `scripts/README.rst`) |

The build folder `build/` is made by the flow. Every result can be rebuilt
from the committed files.

`make ci` runs one target after the other. On a clone of commit 6f3bd6b it passed in 21 minutes with the machine otherwise idle (the scan tie runs take under a minute of it; 18 minutes on one of 2d11a58), and on one of e36dc8c in 22 minutes beside R34's reruns of 1.1 and 3.0. Nothing is left out of
it for the 20 minutes wanted.

## Tools needed

- `signoff`, the sign-off command of this machine, configured in
  `signoff/vouzela_fw.toml` (release 1.0), `signoff/vouzela_fw_eco1.toml`
  (release 1.1), `signoff/vouzela_fw_1ghz.toml` (release 2.0),
  `signoff/vouzela_fw_1ghz_eco1.toml` (release 2.1),
  `signoff/vouzela_fw_1ghz_spare.toml` (the base of 2.1) and
  `signoff/vouzela_fw_compact.toml` (release 3.0), which share
  `signoff/vouzela_fw.common.toml`, with the locked limits in
  `signoff/vouzela_fw.limits.toml`, `signoff/vouzela_fw_1ghz.limits.toml`
  and `signoff/vouzela_fw_compact.limits.toml`.
  Open items of every configuration, and those of the project's own checks,
  stand in `tb/pending`. Only its SIGNOFF
  PASS signs the design off.
- GNU patch, which applies the release patches to a copy of the sources.
- OpenSTA (`sta`), which the reset reach check and the Liberty view check
  run.
- Synthesis, place and route, simulation and equivalence tools: their
  versions, commands and the steps that each runs are in `tools/README.rst`.
- OpenROAD (pictures), Verilator (bench), Python 3, GNU make, and the ASAP7
  platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- SciPy, for the drop decomposition study (`make ir-decompose`) alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `macros/` | simulation models of the SRAM and register-file macros |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, table compiler and test-case generator |
| `tests/cases/` | generated test inputs and bad inputs of the own checks |
| `murphi/` | protocol and pipeline models of the flow state |
| `constraints/` | SDC by mode |
| `eco/` | the patches of release 1.1 (reset bypass), 2.0 (1 GHz constraints and clock) and 2.1 (reset value of `TIME_PRESCALE`, and its bench, model and cases) to the 1.0 sources, and the description of a patched copy |
| `flow/` | layout scripts, one per stage |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `tools/` | tool-specific make include, synthesis script and wrappers |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
