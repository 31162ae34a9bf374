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

![Placed layout](doc/layout.png)

The picture shows the placed block (supply straps hidden): key and policy
banks along the north edge, the state register files at the centre, the
delay-line macros above their lanes in the south band, and the stream pins on
the south edge.

## Targets and results

The design is **not signed off**. It has reached placement at the real clock.
Open items stand in `signoff/pending`. Each figure names the run that made
it, recorded in `runs/`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, SS with 5% OCV | 850 MHz (1.176 ns) | WNS -7 ps after global placement, +92 ps after repair and legalization (ideal clocks) | `runs/` R03 |
| Throughput | 425 Mframes/s | 425.17 Mframes/s | bench `workload` |
| First beat in to first beat out | at most 20 cycles | 19 cycles | bench `workload` |
| Cells | about 50,000 | 35,098 synthesized; 39,954 placed with scan and repair | R02, R03 |
| SLVT share | at most 32% | 0% | R03 |
| Outline | 2.5:1 at 46% | 319.7 x 128.0 um, 48.0% after legalization | R03 |
| Scan chains | 16, within 10% of mean | 16 chains of 496 to 497 flops | R03 |
| M7 and M6 strap tracks | at most 30% and 20% | 10.8% and 7.1% | R03 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Timing at FF (hold), shift mode | met | not measured yet | |
| Mutants | 26 of 30 | 22 of 30 | CI |
| Coverage | 90% lines and branches | passed | CI |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), own-check self-tests, the four-state reset check on the RTL, and the flow through global placement with the floorplan check, strap shares, early sign-off and equivalence |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching, repair and legalization |
| `make model` | the Murphi models of the flow-state rules (outside CI, needs the `rumur` package) |
| `make picture` | the layout picture |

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
