# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz.

![Routed layout on the frozen outline, run r08](runs/pictures/r08_route.png)

## Status

Nothing is signed off yet. The figures below come from run r08, the full sign-off run of
commit 10623f6 on the frozen outline, unless a row names another run; its record is
`runs/r08_clock_closed.rst`. RTL freeze stands at commit 0c32673: die 1,632.96 x
1,266.30 um (2,067,817 um2), core 1,612.80 x 1,243.62 um, and since commit 50cbb51 the
pins of the freeze run r06 are a committed pin file that both revisions copy.

Closed in r08: LVS, IR drop, power, gatesim on the final netlist, equiv, rtl, crossings,
routing, antenna, placement, grid, macros, parasitics, corners, the outline goals, the
bench, coverage and mutants, and the sign-off's clock checks (clock slew at the typical
corner and port skew).

Open, each a row in `signoff/pending` with its figure and cause:

- slack: setup -1.238 ns on the hit path from the fetch port's line tag to
  `fetch_hrdata`, hold -0.052 ns on five endpoints;
- electrical: 7 slew and 1 capacitance misses at SRAM pins;
- drc: 260 NW.b1 markers along the south edge, from a row of cells 2.18 um below the last
  macro;
- the two surviving mutants, which show at no port.

Run r09 carries the fixes for all of these (clock gates in their registers' channel, the
last row below the column, repair margins, the scan input buffers and the ECO round as the
last stage). Revision ab is built from the same commit (`make ab-eco`), and its sign-off
has not been run. The hand-off views are built by `make views` and are not committed, and
no release has been made.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | WNS -1.238 ns, 66 endpoints miss | r08 |
| hold | WNS >= 0 at slow and fast corners | -0.052 ns slow (5 endpoints), passes at fast | r08 |
| clock slew and port skew | sign-off's bars | pass | r08 |
| clock plan (own check) | budgets of the specification's *Clock tree* | SRAM lead 0.68 to 0.83 ns and clk_cfg within 0.035 ns pass; channel gated registers spread 1.47 ns and 1.53 ns of slew at two gated roots fail | r08 |
| slew, capacitance, fanout | Liberty limits | 7, 1 and 0 pins over at the slow corner | r08 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r08, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r08, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r08, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the final netlist; coverage passes; 28 of 30 and 20 of 20 | r08 |
| planned size | about 29,000 cells (ab about 31,500) | 28,506 after synthesis (ab 30,924) | r08 |
| utilization, base | 51.5% | 51.7% routed (east region 57.0%) | r08 |
| static IR drop | 3% per rail | passes, at 27.0 mW on the workload (typical corner) | r08 |
| LVS | clean | passes | r08 |
| routing, antennas | clean | pass | r08 |
| DRC | clean | 260 NW.b1 markers along the south edge | r08 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass on r05 and r06; not run on r08 | r05, r06 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis through the ECO round to the signed layout and GDS (`eco.odb`, `eco.gds`), runs the full `signoff run` and every check of the project, and fails unless all pass (hours; outside CI) |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout, and the ECO round on it, which gives the layout that the sign-off reads |
| `make ab-rtl`, `make ab-eco` and the other `ab-` stages | revision ab: the patched RTL in `build/ab/rtl`, and the flow on it in `build/nusakan_xip_ab`, inside the base's outline with the frozen pins |
| `make check-clock-plan`, `make check-clock-plan-bad` | the clock plan measured on the extracted layout (latency and spread per group, SRAM lead, clk_cfg alignment, clock-pin slew), and its failure on a broken tree |
| `make check-grid-frozen`, `make check-grid-frozen-bad` | revision ab's TopMetal1 straps and feed points against the base's, and its failure on a moved strap |
| `make views` | the hand-off views of the base: GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, netlist and SDC per mode, in `build/nusakan_xip/views` |
| `make frozen-pins` | rewrites the pin file `flow/nusakan_xip/pins.txt` from a routed layout (it holds the pins of the freeze run r06) |
| `make check-layout`, `make check-topmetal2` and their `-bad` cases | utilization, densities and routing layers of the routed database, and TopMetal2 (with TM2.bR) in the GDS |
| `make bench` | the testbench runs under `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/nusakan_xip/` |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not run in CI) |
| `make reset-x`, `make reset-x-bad` | the four-state reset check, and its failure on a design with a missing reset |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation through every chain, and its failure on a database with crossed chains |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan and scan-target check on the placed design, and its failure on a bad case |

`build/` is best made a link to a folder outside the checkout. Each flow stage is redone
when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`.
`make model` also needs rumur, and the model tests need Python's pytest and cryptography.

## Documents

- `doc/specification.rst`: the architecture, floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, registers and every rule the testbench checks
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip integrator
- `runs/runs.rst`: the table of flow runs and their records
- `runs/signoff.csv`: the figures of the last recorded sign-off run
