# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz.

![Routed layout on the frozen outline, run r09](runs/pictures/r09_route.png)

## Status

Nothing is signed off. Run r09 ends `SIGNOFF OPEN nusakan_xip (not signed off): 27
passed; open: slack, electrical`. The figures below come from run r09, the full sign-off
run on the final stage of commit 4a8d222 (`signoff run signoff/nusakan_xip.toml -D stage=final
--record`, the default stage), recorded in `runs/signoff.csv` and described in
`runs/r09_eco_closure.rst`, unless a row names another run. The commits after 4a8d222
change the ECO margins, the sign-off configuration's stage, the views and the documents,
not the stages that built r09. RTL freeze stands at commit 0c32673 (die 1,632.96 x
1,266.30 um, 2,067,817 um2), and the pins of the freeze run r06 are a committed pin file
that both revisions copy.

Closed on r09: DRC (clean; the NW.b1 markers of r05 and r08 are gone), LVS, IR drop,
power, hold at every corner and mode, the sign-off's clock checks (clock slew and port
skew), placement, routing, antenna, grid, macros, parasitics, corners, equiv, rtl,
crossings, structure, the outline goals, the bench with coverage and mutants, gatesim on
the final netlist, and the project's scan shift, TopMetal2 and clock-slew checks. The
committed LEF and Liberty views equal a fresh build (`signoff run --only rebuilt`).

Open, each a row in `signoff/pending` with its figure, cause and attempts:

- setup: -1.111 ns at the slow corner on 83 endpoints, the hit path from the channels'
  capture registers through the tag compare and the way-select gates along the channels
  to `fetch_hrdata`;
- electrical: 4 slew and 1 capacitance misses at SRAM pins on long channel nets;
- the floorplan's east-region density (59.7% against 59.0%, `make check-layout`);
- the clock plan's spread and tree-slew budgets (`make check-clock-plan`): one branch of
  the register tree crosses the macros;
- the ECO round: its detailed routing did not converge in r08 (9 violations after 64
  iterations) nor in two rounds on r09 (about 100 and 150 violations), so the final stage
  is the layout that the sign-off reads;
- the two surviving mutants, which show at no port.

Revision ab is built from the same commit (`make ab-final`) inside the frozen outline and
pins; its routed layout fills 61.7% (east region 70.4%), above the 56% that the
requirements plan (section *Revision ab* below). No release has been made.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | WNS -1.111 ns, 83 endpoints miss, TNS -16.92 ns | r09 |
| hold | WNS >= 0 at slow and fast corners, both modes | passes | r09 |
| clock slew and port skew | sign-off's bars | pass | r09 |
| clock plan (own check) | budgets of the specification's *Clock tree* | SRAM lead, clk_cfg alignment and gated trees pass; clk_core spread 1.02 ns (0.6) and 0.686 ns of slew at one leaf input (0.15) fail | r09 |
| slew, capacitance, fanout | Liberty limits | 4, 1 and 0 pins over at the slow corner | r09 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r09, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r09, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r09, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the final netlist; coverage passes; 28 of 30 and 20 of 20 | r09 |
| planned size | about 29,000 cells (ab about 31,500) | 28,506 after synthesis (ab 30,924) | r09 |
| utilization, base | 51.5% | 53.6% routed (east region 59.7%) | r09 |
| static IR drop | 3% per rail | 0.089% on VDD and on VSS (1.07 mV) at 28.0 mW on the workload, typical corner | r09 |
| LVS, DRC | clean | pass | r09 |
| routing, antennas | clean | pass | r09 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass | r09 |

## Revision ab

Revision ab adds region 1, the customer's A/B update image, with its own key, nonce,
flash window and tag base, and the fault quota of review finding S3. Its RTL is
`eco/ab/rtl.patch` on a copy of the frozen RTL (`make ab-rtl`), so both revisions build
from one commit, and its flow is the base's with the pins copied from the same pin file
(`make ab-final`). Its sign-off configuration is `signoff/nusakan_xip_ab.toml`, with the
same locked limits and a `[frozen]` check of pins, pin order and outline against the
base's layout.

| figure | ab | run |
|---|---|---|
| cells after synthesis | 30,924 (planned about 31,500) | ab01 |
| base testbench unchanged, with the eight ab tests chained in (`tb/runs_ab.txt`) | 12 of 12 runs on the RTL and on the final netlist | ab01 |
| routed utilization, east region | 61.7%, 70.4% (own targets 58% and 64%) | ab01 |
| TopMetal1 straps and feed points against the base | equal (`make check-grid-frozen`) | ab01 against r09 |
| setup, flow's extraction | -0.524 ns at the slow corner | ab01 |

Its sign-off run (`signoff run signoff/nusakan_xip_ab.toml --record` on the final stage)
ends `SIGNOFF FAIL nusakan_xip_ab (not signed off): 29 passed; failed: slack`, with setup
at -0.753 ns on 71 endpoints (the base's hit path). DRC, LVS, IR drop, electrical, hold,
the clock checks, the frozen pins and outline, the bench with the ab tests on the RTL and
on the final netlist (gatesim), equiv and rtl pass. Its pending row for setup was written
while the run was going, so the run reads it as a failure rather than an open item.
Revision ab is not signed off, its ECO round did not route, and it overfills the outline.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis to the filled layout and GDS, builds the LEF and Liberty views, runs the full `signoff run` and every check of the project, and fails unless all pass (hours; outside CI) |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout that the sign-off reads, and the ECO round on it (`-D stage=eco` for the sign-off; its routing does not converge yet) |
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
