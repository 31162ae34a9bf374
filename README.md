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

| Release | Commit | Change | Built by | Signed off by |
|---|---|---|---|---|
| 3.0 | 435a932 | compact outline: the 1.1 function at 850 MHz in a 296.784 x 119.34 um die (35,418 um2, 80% of 1.0's) with 886 spare cells, laid out again from synthesis of the 1.1 RTL (`flow/compact.mk`, `flow/compact.tcl`) | `make compact-final` or `make signoff`, views in `build/compact/final/` | R32 of 435a932 (`make signoff` and `--release`), `signoff/vouzela_fw_compact.toml` |
| 2.1 | da19a3e | `TIME_PRESCALE` resets to 999, a 1 us tick at 1 GHz (`eco/grade_1ghz_eco1.patch`), made in metal and vias alone by a scripted ECO (`flow/grade_eco1.tcl`) on a new layout of 2.0 that carries 833 spare cells (`flow/spares.tcl`, `flow/grade_spare.mk`); the bench, model and cases of a patched copy (`eco/grade_1ghz_eco1_tests.patch`) | `make ge1-views` or `make signoff`, views in `build/grade_1ghz_eco1/final/` | R29 of 87db03d with the revised bench (first: R28 with the bench of its own commit), `signoff/vouzela_fw_1ghz_eco1.toml` |
| 2.0 | e542417 | 1 GHz speed grade: the 1.1 RTL with `clk` at 1 ns (`eco/grade_1ghz.patch`), laid out again from synthesis with RVT, LVT and SLVT cells in 1.0's outline, pins, pin order and grid (`flow/grade.mk`, `flow/grade_1ghz.tcl`). Its layout is that of 95f0d05; e542417 adds the bench case `aging` timed for every core period | `make grade-final` or `make signoff`, views in `build/grade_1ghz/final/` | R29 of 87db03d with the revised bench (first: R27 with the bench of its own commit), `signoff/vouzela_fw_1ghz.toml` |
| 1.1 | 6a93f86 | test bypass of both reset synchronizers drawn from kit cells, by ECO on the routed 1.0 database (`eco/eco1.patch`, `flow/eco1.tcl`) | `make signoff`, views in `build/eco1/final/` | R29 of 87db03d with the revised bench (first: R23 with the bench of its own commit), `signoff/vouzela_fw_eco1.toml` |
| 1.0 | 865adef | first release | `make final` alone, or `make signoff`; views in `build/final/` | R29 of 87db03d with the revised bench (first: R21 with the bench of its own commit), `signoff/vouzela_fw.toml` |

The release run R32 of 435a932 (`runs/`, section 37) built 1.0, 1.1, 2.0 and
2.1 again from a clean checkout: their databases, DEFs, netlists, parasitics
and views are SHA-256 equal to R29's and their GDS files differ in the date
fields alone, and `make signoff` ended SIGNOFF PASS on each with the same
figures. On the same build `signoff run --release` ended SIGNOFF PASS on
1.0 (30 checks) and 2.0 (31), each with 7 of 7 faults and the record at 20 of
20, and with the same figures as R29's release runs. The `--release` runs of
1.1 and 2.1 on R32's build are still to run, so R29 remains their signing
run.

Commit 87db03d revises the bench so that it fails on case files that it
cannot read and on unknown APB responses, and adds seven planted bench
faults to each release's sign-off and new own checks (`runs/`, sections 31
to 33). Before it, the four releases were last signed off by R28 with the
bench of da19a3e. On a clean checkout of 87db03d with
an empty build folder, `make signoff` (R29) ends SIGNOFF PASS on all four
releases with every planted fault caught, and `signoff run --release` on
the same build ends SIGNOFF PASS on each of the four (30 checks passed for
1.0 and 31 for each of the others, 7 of 7 faults caught in each). The
databases, DEFs, netlists, parasitics and views of all four are SHA-256
equal to R28's, and the GDS files differ in their date fields alone
(`runs/`, section 34). All four releases are therefore signed off with the
revised bench by R29.

Release 1.1 changes no function of the block. In 1.0 synthesis had built the
core's bypass from an OA222 whose consensus term kept a timing arc from
`rst_n` to all 3,677 reset endpoints of the core in functional mode. In 1.1
an INVx1 and an AO22x1 of `rtl/fw_reset_bypass.v` (in the patch) stand in
each synchronizer, so that `rst_n` reaches only its first synchronizer stage,
the blocked input of the bypass cell and the two handshake gates. The ECO
removed three cells, added four in their places, moved none, and routed the
10 nets whose pins changed again (the frozen check counts 11, with the net
that went with the removed inverter). The abstract LEF and the pin order equal 1.0's, and the Liberty
views were rebuilt from the 1.1 database (`doc/integration.rst`, section 9).
The 1.0 sources, constraints and flow scripts are unchanged, and `make final`
still builds the 1.0 database bit for bit.

![ECO 1 cells](doc/eco1_cells.png)

The close-up shows the cells of the rows around the two synchronizers in
1.1, without fillers, and the wires of the nets on the new cells alone. The
core's AO22x1 and INVx1 stand in the place of the OA222 near the bottom, and
the APB domain's two cells near the top.

## Release 2.0, the 1 GHz grade

![Routed layout of the 1 GHz grade](doc/layout_1ghz.png)

The grade keeps the bands, macro places and grid of 1.0. Its cells were
placed and routed again (`make grade-picture` scales the picture down from
the final layout).

The grade met every timing, layout and power target at 1 GHz on its first
layout (run R25) and is **signed off**. From a clean checkout of e542417
with an empty build folder, `make signoff` (run R27 in `runs/`) ends SIGNOFF
PASS on 1.0, 1.1 and 2.0 with every own check of the three passing, and
`signoff run --release` on the same build ends SIGNOFF PASS on each. The
release run R28 of da19a3e rebuilt 2.0 bit for bit and signed it off again
with the same figures. The
release of 95f0d05 (R26) had stayed open on the bench's run `aging`, whose
APB program was timed for a 1.176 ns core clock. The case generator now
times every tick mark of that run for the fastest core clock, 1.0 ns, and
measures the prescaler between marks that count core cycles
(`model/fw_case.py`, `model/gen_cases.py`); the bench is unchanged. The
same case runs at 1.176 ns in 1.x and at 1.0 ns in 2.0.

At 1 GHz the reset value of `TIME_PRESCALE` (849, that of 1.1) gives a tick
of 0.85 us. Software writes 999 after each core reset so that a tick is 1 us,
as the tables' windows and timeouts assume (specification, section Time
base; `doc/integration.rst`, section 10). Run `aging` checks that 999 gives
ticks of 1,000 core cycles.

| Target | Goal (2.0) | Measured (2.0, R27) | Measured (1.1, R23) | Status (2.0) |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 1.0 ns (1 GHz) | setup slack +77 ps, both modes | +80 ps at 1.176 ns | met |
| Stream port budget | 495 ps | met within the setup slack (worst path `m_axis_tready` to the delay line) | 671 ps budget | met |
| Hold, SS, TT and FF | 0 or more | +32.3, +17.8, +8.1 ps in each mode | +4.9 ps worst (shift, TT) | met |
| Throughput | 500 Mframes/s | 500 Mframes/s (bench `workload` at 1 ns) | 425.17 at 1.176 ns | met |
| Latency | at most 20 cycles | 19 cycles | 19 cycles | met |
| Bench runs at the grade's clock | all pass | 11 of 11 at 1.0 ns | 11 of 11 at 1.176 ns | met |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at 1.0 ns | 30 of 30, 20 of 20 | met |
| Gate-level runs | all pass | every run on the synthesized and final netlists | the same | met |
| SLVT share | at most 32% | 4.0% (RVT 88.6%, LVT 7.4%) | 0% | met |
| Outline, pins, pin order | those of 1.0 | equal (frozen check, abstract LEF but for its obstructions, pin order) | equal | met |
| Die area | at most 44,278 um2 | 44,278 um2 | 44,278 um2 | met |
| Scan chains | 16 within 10% of mean | 16 chains of 496 to 497 flops, all shift | same | met |
| Static IR drop | at most 3% per rail | VDD 2.74%, VSS 2.76% | 2.35%, 2.42% | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 23.0%, M6 18.0% (R26, R27: `make grade-checks`) | M7 23.0%, M6 18.0% | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, abstract LEF and pin order checked and equal to 1.0's (the LEF but for its obstructions), Liberty within 6.8 ps of flat timing (R26; R27's views are bit for bit R26's) | the same checks, Liberty within 8.1 ps | met |
| Power, workload, TT | --- | 117.7 mW | 100.5 mW | --- |
| Port register skew | 40 ps of the mean (specification; sign-off allows 50 ps) | 11.8 ps | 14.8 ps | met |
| Clock slew | 60 ps | 26.4 ps | 25.0 ps | met |
| No shape on M8, M9, V7, V8 | none | none | none | met |
| DRC, LVS, routing | clean | clean, 0 router markers | clean | met |
| Raw reset reach, functional mode | first stage, bypass input and handshake gates only | as required | as required | met |
| Cells | the design's own | 52,297 standard cells placed | 48,572 | --- |

## Release 2.1: the grade with a 1 us tick from reset

![Spare groups of release 2.1](doc/layout_1ghz_spare.png)

The map shows 2.1's die with its macros (gray), the 49 spare groups (red,
drawn 3 um tall) and the five spares that its fix uses (blue), drawn from its
final DEF by `make spare-picture`.

Release 2.1 is release 2.0 whose `TIME_PRESCALE` resets to 999, so that the
boot and safety software shared with 1.x writes nothing. It is built in two
steps. The grade's flow runs again on 2.0's sources in its own folder, with
one stage after stitching that places 49 groups of 17 spare cells on a grid
of 30.24 by 27.0 um, which gives the spare base.
2.0's sources, settings, database and views do not change. The stage
scripts that both share gained switches that 2.0 does not set, and 2.0's
stages run with them give R27's databases byte for byte. The new reset value is then
made in metal alone on the routed base: four OR2x2 and one AND2x2 spares in
front of the five flops whose reset value changes, with no cell added,
removed, moved or resized (specification, section Spare Cells; integration
notes, section 11).

Release 2.1 is **signed off**. From a clean checkout of da19a3e with an
empty build folder, `make signoff` (run R28 in `runs/`) ends SIGNOFF PASS on
1.0, 1.1, 2.0 and 2.1 with every own check of the four passing, and `signoff
run --release` on the same build ends SIGNOFF PASS on each of the four. R28
built the base and 2.1 bit for bit as the development runs R28c (the base)
and R28d (the fix), and 1.0, 1.1 and 2.0 bit for bit as R27 (the GDS files
but for their date fields), so the figures below are R28's; the base, which no release run signs off, has the figures
of R28c.

| Target | Goal (2.1) | Measured (2.1, R28) | Measured (base, R28c) | Status (2.1) |
|---|---|---|---|---|
| Reset value of `TIME_PRESCALE`, tick from reset | 999, 1,000 cycles | 999 after each of two core resets, 1,000 cycles, on the RTL and both netlists (`make reset-tick`) | 849, 850 (2.0's RTL) | met |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0, 0 (frozen check against the base: cells, places and fill unchanged); 18 nets rerouted | --- | met |
| Equivalence | final netlist equal to the 2.1 RTL | 7,977 of 7,977 registers and 357 of 357 outputs | equal to 2.0's RTL | met |
| Core clock, SS with 5% OCV | 1.0 ns | setup slack +58.8 ps, both modes | +58.6 ps | met |
| Hold, SS, TT and FF | 0 or more | +32.9, +21.3, +12.6 ps | the same | met |
| Throughput, latency | 500 Mframes/s, at most 20 cycles | 500 Mframes/s, 19 cycles | the same | met |
| Bench, coverage, mutants, gate-level runs | all pass, 90%, 26 of 30 and 14 of 20 | 11 of 11 at 1.0 ns on the patched bench, 100% and 100%, 30 of 30 and 20 of 20, every run on both netlists | the same on 2.0's bench | met |
| SLVT share | at most 32% | 3.1% | 3.1% | met |
| Static IR drop | at most 3% per rail | VDD 2.75%, VSS 2.75% | the same | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 23.0%, M6 18.0% | the same grid | met |
| Outline, pins, pin order | those of 1.0 | equal (frozen check, abstract LEF but for its obstructions, pin order) | equal | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 12.6 ps, 26.6 ps | the same | met |
| DRC, LVS, routing | clean | clean, 0 router markers | clean, 0 markers | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, LEF and pin order checked, Liberty within 6.6 ps of flat timing | --- | met |
| Spare cells | under about 2% of the cells | 833 of 52,184 (1.6%), every logic cell within 28.6 um of a group, every spare pin routable (`make spare-access`) | the same | met |
| Cells, power | --- | 52,184 placed, 117.4 mW | the same | --- |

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

Release 3.0 is **signed off**. From a clean checkout of 435a932 with an
empty build folder, `make signoff` (run R32 in `runs/`) ends SIGNOFF PASS on
all five releases with every own check passing, and `signoff run --release`
on the same build ends SIGNOFF PASS on 3.0 (31 checks, 7 of 7 planted faults
caught, the record at 20 of 20). R32 built 3.0 bit for bit as the
development layout R31d, whose first sign-off run (R31e) had failed the
crossings check on the end of scan chain 5, a pclk register that drives
`scan_out[5]` in functional mode; commit b2a2675 lists that crossing. The
table gives R32's figures, which equal R31e's, against 1.1's.

| Target | Goal (3.0) | Measured (3.0, R32) | Measured (1.1, R23) | Status (3.0) |
|---|---|---|---|---|
| Die area | at most 35,422 um2 | 35,418 um2 (296.784 x 119.34 um, ratio 2.487) | 44,278 um2 | met |
| Utilization | the project's own measure | 58.2% of the core at the final layout (`make compact-survey`), 56.1% at legalization (floorplan check, 58% within 3 points) | 45.9% (1.0 and 1.1) | --- |
| Core clock, SS with 5% OCV | 1.176 ns | setup slack +87.9 ps, both modes | +80 ps | met |
| Hold, SS, TT and FF | 0 or more | +34.0, +16.6, +9.8 ps | +4.9 ps worst | met |
| Throughput, latency | 425 Mframes/s, at most 20 cycles | 425.17 Mframes/s, 19 cycles | the same | met |
| Bench, coverage, mutants, gate-level runs | all pass, 90%, 26 of 30 and 14 of 20 | bench 15 of 15 items, 100% of lines and branches, 100% of both mutant sets, gate-level 22 of 22 items | the same | met |
| Planted bench faults | every one caught | 7 of 7 | 7 of 7 | met |
| SLVT share | at most 32% | 0% | 0% | met |
| Static IR drop | at most 3% per rail | VDD 2.40%, VSS 2.34% (16.8 and 16.4 mV) | 2.35%, 2.42% | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 22.9%, M6 15.4% | 23.0%, 18.0% | met |
| M7 strap pairs | every 12 um from the west edge | 25 pairs with pins at both ends, 24 inner pairs | 28 | met |
| Ports and pin order | those of 1.1 | equal (frozen check against routed 1.1; pin order by name and edge) | --- | met |
| Pin sides and pitch | stream south, the rest north | 625 south at 0.432 um, 123 north at 0.48 um | 0.48 um | met |
| Scan chains | 16 within 10% of mean | 16 chains of 496 to 497 flops, all shift | the same | met |
| Port register skew, clock slew | 40 ps of the mean, 60 ps | 16.4 ps, 29.7 ps | 14.8 ps, 25.0 ps | met |
| DRC, LVS, routing | clean | clean, 0 router markers | clean | met |
| Crossings | every one listed | 9 of 9 items, the scan chain end listed with its reason | every one listed | met |
| Spare cells | under 2% of the cells | 886 of 52,803 (1.7%), every cell within 28.0 um of a group (`scripts/spare_reach.py`), every spare pin routable (`make compact-checks`) | --- | met |
| Hand-off views | each checked | SDC read back in both modes at SS and FF, LEF and pin order checked, Liberty within 6.0 ps of flat timing | within 8.1 ps | met |
| Power, workload, TT | --- | 101.0 mW | 100.5 mW | --- |
| Cells | the design's own | 52,803 placed, 886 of them spares | 48,572 | --- |

## Targets and results of releases 1.0 and 1.1

Releases 1.0 and 1.1 are **signed off**. From a clean checkout of 6a93f86 with an
empty build folder, `make signoff` (run R23 in `runs/`) ends SIGNOFF PASS on
both configurations, every own script and every check of the hand-off views
passes, and `signoff run --release` on the same build ends SIGNOFF PASS on
both (29 checks for 1.0, 30 for 1.1, whose goals include the ECO's own). No item of 1.0 or 1.1 is open. Figures resting on the SRAM and
register-file views (timing through them, power and drop) are estimates,
since those views are typical only. The table gives release 1.1 as R23
measured it. Release 1.0 measured the same in R21 wherever the table gives
no 1.0 figure. The release runs R26 of 95f0d05, R27 of e542417 and R28 of da19a3e
rebuilt both bit for bit and signed them off again with the same figures.

| Target | Goal | Measured (1.1, R23) | Status |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.176 ns (850 MHz) | setup slack +80 ps, extracted, both modes | met |
| Hold, SS, TT and FF | 0 or more | +4.9 ps worst | met |
| Throughput | 425 Mframes/s | 425.17 Mframes/s (bench `workload`) | met |
| First beat in to first beat out | at most 20 cycles | 19 cycles (bench `workload`) | met |
| Cells | about 50,000 | 48,572 placed with scan, tree and repair (1.0: 48,571). The patched RTL, synthesized only as the reference of the equivalence check, has 38,446 cells (1.0: 35,406); the layout keeps 1.0's cells | planned count corrected to the design's own (R01, R02) |
| SLVT share | at most 32% | 0% | met |
| Outline | 2.5:1 at 46% | 332.64 x 133.11 um (44,278 um2), 45.9% | frozen at R14 |
| Scan chains | 16 within 10% of mean | 16 chains of 496 to 497 flops, all shift | met |
| Static IR drop | at most 3% per rail | VDD 2.35%, VSS 2.42% (16.5 and 16.9 mV) | met |
| Strap tracks | M7 at most 30%, M6 at most 20% | M7 23.0%, M6 18.0% | met |
| No shape on M8, M9, V7, V8 | none | none in the GDS and the abstract LEF | met |
| Port register skew | 40 ps of the mean | 14.8 ps | met |
| DRC, LVS, routing | clean | clean, 0 router markers | met |
| Coverage | 90% lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | met |
| Hand-off views | each checked | SDC read back, LEF, pin order, Liberty within 8.1 ps of flat timing | met |
| ECO: cells added, removed, moved | as the patch needs: 4, 3, 0 | 4, 3, 0 | met |
| Raw reset reach, functional mode | first stage, bypass input and handshake gates only | as required (the 1.0 netlist fails: `rst_n` reaches 3,677 other endpoints) | met |
| Excepted endpoints | --- | 7,564 (1.0: 14,918) | --- |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of 1.0, lock, design and bench of the patched 1.1 RTL, the test cases regenerated and compared, run `aging` on the prescaler mutants, own-check self-tests, the four-state reset check on the RTL, and the flow through global placement with the floorplan check, strap shares, early sign-off and equivalence, for the 1 GHz grade lock, design and bench, its flow through global placement, the floorplan check and early sign-off, lock, design and bench of 2.1's patched copy, the compact outline's flow through placement with its floorplan check and early sign-off, the reset tick of every release's RTL, the bench in four states and the patches of the planted bench faults |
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

`make ci` runs one target after the other. On clones of this release's
flow it passed in 29.5 and 26.9 minutes while the release run R32 used the
same machine (load 20 to 25 on 15 cores). Before 3.0 it took 17 to 18.5 minutes
alone, and the compact outline's stages add about 3, so alone it is expected
at about 21 minutes, over the 20 minutes wanted; it was not timed alone.
Nothing is left out of it for that.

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
  Open items of every configuration stand in `tb/pending`. Only its SIGNOFF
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
