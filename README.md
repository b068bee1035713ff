# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz.

![Routed layout on the frozen outline, run r06](runs/pictures/r06_route.png)

## Status

Nothing is signed off. RTL freeze is declared at commit 0c32673: the outline is frozen
at a die of 1,632.96 x 1,266.30 um, or 2,067,817 um2 (core 1,612.80 x 1,243.62 um),
computed from the routed cell area of run r05 for 51.5% utilization. The base revision
has been routed twice to a filled layout and GDS:

- r05 (commit 643bb1a, trial core of 1,556.64 x 1,198.26 um) with the full sign-off
  run, which ends SIGNOFF FAIL on slack, electrical, clocks and drc;
- r06 (commit 0c32673, the frozen outline, from an empty build folder), with the
  layout and timing checks of the sign-off only (placement, routing, antenna, slack,
  electrical, clocks, parasitics, corners); its drc, lvs, ir and the other checks have
  not been run.

Every miss is listed in `signoff/pending`. The figures below name their run.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | WNS -1.223 ns, 156 endpoints miss (-3.026 ns in r05) | r06 |
| hold | WNS >= 0 at slow and fast corners | -0.561 ns slow, -0.379 ns fast (-1.000 and -0.545 ns in r05) | r06 |
| clock slew and port skew | sign-off's bars | 84 clock pins over 150 ps at typical; port skew 1.116 ns (bar 0.5) | r06 |
| slew, capacitance, fanout | Liberty limits | 8, 2 and 5 pins over at the slow corner | r06 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r05, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r05, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r05, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the final netlist; 98.7% and 97.2%; 28 of 30 and 20 of 20 | r05 |
| planned size | about 29,000 cells | 28,506 after synthesis | r05, r06 |
| utilization, base | 51.5% | 51.5% routed (east region 58.0%) | r06 |
| static IR drop | 3% per rail | 0.08% on VDD, 0.13% on VSS, at 28.0 mW on the workload (typical corner) | r05 |
| LVS | clean | passes | r05 |
| routing, antennas | clean | pass | r05, r06 |
| DRC | clean | 1,397 NW.b1 markers, all at the macros' back-to-back pairs and well boundaries | r05 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass (r05, r06); scan shift passes on r05's final netlist | r05, r06 |

The two surviving mutants (a GHASH operand register clocked on the falling edge, and a
slot flag without reset that the sweep clears) show at no port.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis to the filled layout and GDS, runs the full `signoff run` and every check of the project, and fails unless all pass (hours; outside CI) |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout with its GDS, and an ECO round on it |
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
