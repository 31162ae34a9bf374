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

## Targets and results

This is **release 1.0**, commit 865adef. The design is **signed off**: from a
clean checkout with an empty build folder, `make signoff` (run R21 in
`runs/`) ends SIGNOFF PASS with 28 checks passed, every own script and every
check of the hand-off views passes, and `signoff run --release` on the same
build ends SIGNOFF PASS with 29. `signoff/pending` is empty. The RTL has been
frozen since commit 67c7fd8: an RTL change needs a reason from a report, a
review or a failing test. Figures resting on the SRAM and
register-file views (timing through them, power and drop) are estimates,
since those views are typical only. Every figure below is from R21 on commit
865adef unless the row names another run.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.176 ns (850 MHz) | setup slack +80 ps, extracted, both modes | met |
| Hold, SS, TT and FF | 0 or more | +4.9 ps worst | met |
| Throughput | 425 Mframes/s | 425.17 Mframes/s (bench `workload`) | met |
| First beat in to first beat out | at most 20 cycles | 19 cycles (bench `workload`) | met |
| Cells | about 50,000 | 35,406 synthesized, 48,571 placed with scan, tree and repair | planned count corrected to the design's own (R01, R02) |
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

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), own-check self-tests, the four-state reset check on the RTL, and the flow through global placement with the floorplan check, strap shares, early sign-off and equivalence |
| `make final` | the whole flow to GDS and the hand-off views (abstract LEF, Liberty for SS, TT and FF, netlist, SPEF per corner, plain SDC by mode, pin order, picture), with the checks of the SDC, LEF, pin order and Liberty views (`doc/integration.rst`) |
| `make signoff` | `make final`, then the whole sign-off run and every own check |
| `make model` | the Murphi models of the flow-state rules (outside CI, needs the `rumur` package) |
| `make picture` | the README's layout picture from the final layout |
| `make ir-decompose RUN=build/signoff/NAME` | the static drop of a sign-off run split by grid part and by load (a study, `scripts/README.rst`) |

The build folder `build/` is made by the flow. Every result can be rebuilt
from the committed files.

## Tools needed

- `signoff`, the sign-off command of this machine, configured in
  `signoff/vouzela_fw.toml` with the locked limits in
  `signoff/vouzela_fw.limits.toml`. Only its SIGNOFF PASS signs the design off.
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
| `flow/` | layout scripts, one per stage |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `tools/` | tool-specific make include, synthesis script and wrappers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
