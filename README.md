# Vouzela-FW

Vouzela-FW is the stateful frame firewall on the 256-bit AXI4-Stream of a
vehicle gateway's switch core. Every frame waits a fixed 19 cycles in a delay
line while a header extractor builds a 128-bit key through a byte crossbar, a
perfect-hash lookup finds the flow's entry, and a flow-state unit polices its
rate, checks its freshness counter and tracks its connection. Permitted frames
leave with their verdict in TUSER, and all others are removed. Software loads
the tables and reads the drop counters over APB. The block is one flat level,
`vouzela_fw`, in ASAP7 with the metal stack cut to M7, at 850 MHz, with 24
SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed block with the supply straps hidden: key and
policy banks along the north edge, the state register files and the
displacement table at the centre, the seven delay-line slices on the south
core edge above their lanes, and the stream pins on the south edge.

## Releases

| Release | Commit | Change | Built by | Signed off by |
|---|---|---|---|---|
| 1.1 | 6a93f86 | test bypass of both reset synchronizers drawn from kit cells, by ECO on the routed 1.0 database (`eco/eco1.patch`, `flow/eco1.tcl`) | `make signoff`, views in `build/eco1/final/` | R23, `signoff/vouzela_fw_eco1.toml` |
| 1.0 | 865adef | first release | `make final` alone, or `make signoff`; views in `build/final/` | R21, `signoff/vouzela_fw.toml` |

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

## Targets and results

Both releases are **signed off**. From a clean checkout of 6a93f86 with an
empty build folder, `make signoff` (run R23 in `runs/`) ends SIGNOFF PASS on
both configurations, every own script and every check of the hand-off views
passes, and `signoff run --release` on the same build ends SIGNOFF PASS on
both (29 checks for 1.0, 30 for 1.1, whose goals include the ECO's own). `signoff/pending` is empty. Figures resting on the SRAM and
register-file views (timing through them, power and drop) are estimates,
since those views are typical only. The table gives release 1.1 as R23
measured it. Release 1.0 measured the same in R21 wherever the table gives
no 1.0 figure.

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
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of 1.0, lock, design and bench of the patched 1.1 RTL, own-check self-tests, the four-state reset check on the RTL, and the flow through global placement with the floorplan check, strap shares, early sign-off and equivalence |
| `make final` | the whole flow to GDS and the hand-off views (abstract LEF, Liberty for SS, TT and FF, netlist, SPEF per corner, plain SDC by mode, pin order, picture), with the checks of the SDC, LEF, pin order and Liberty views (`doc/integration.rst`) |
| `make signoff` | `make final` and the ECO of release 1.1 with its views, then the whole sign-off runs of 1.0 and 1.1, one after the other, each with its own checks |
| `make eco1-views` | release 1.1: the patched RTL, its synthesis, the ECO on the routed 1.0 database, and the 1.1 views with their checks under `build/eco1/final/` |
| `make model` | the Murphi models of the flow-state rules (outside CI, needs the `rumur` package) |
| `make picture` | the README's layout picture from the final layout |
| `make ir-decompose RUN=build/signoff/NAME` | the static drop of a sign-off run split by grid part and by load (a study, `scripts/README.rst`) |

The build folder `build/` is made by the flow. Every result can be rebuilt
from the committed files.

## Tools needed

- `signoff`, the sign-off command of this machine, configured in
  `signoff/vouzela_fw.toml` (release 1.0) and `signoff/vouzela_fw_eco1.toml`
  (release 1.1), which share `signoff/vouzela_fw.common.toml` and the locked
  limits in `signoff/vouzela_fw.limits.toml`. Only its SIGNOFF PASS signs the
  design off.
- GNU patch, which applies the release 1.1 patch to a copy of the sources.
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
| `eco/` | release 1.1: the patch to the 1.0 RTL and constraints, and the description of the patched copy |
| `flow/` | layout scripts, one per stage |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `tools/` | tool-specific make include, synthesis script and wrappers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
