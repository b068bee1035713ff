# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz.

![Routed layout of the base after the ECO round, run r13](runs/pictures/r13_route.png)

## Status

The base is signed off and passes every check of the project: `make signoff
SIGNOFF_ARGS="-j 12"` on commit 3791023 ends `SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults` and `MAKE SIGNOFF PASS` with all 18 steps passing (run r13; the full line is in run record r13).
Run r13 built the base from a clean checkout of commit 7fe3d9e with an empty build folder
(`make signoff`, synthesis to the ECO stage); its views and recorded sign-off figures were
then committed (fb54015, which changes no input of the flow). `make signoff` on fb54015
ended `SIGNOFF PASS nusakan_xip: 31 passed` but `MAKE SIGNOFF FAIL 1` on the scan check,
whose clock trace did not yet pass through the tree's new delay cells; with that fixed
(3791023), `make signoff` found every stage up to date and ran the sign-off and the
checks again. The figures
below come from r13. Revision ab is not signed off (section *Revision ab*). Release 1.0
is commit fa1de4e (section *Release 1.0*); no release has been made since. RTL freeze
stands at commit 0c32673 (die 1,632.96 x 1,266.30 um, 2,067,817 um2), and the pins of the
freeze run r06 are a committed pin file that both revisions copy.

Commits after 955dbda change revision ab's flow through switches that stay off for the
base (run record ab07). On the latest of them the base's synthesized netlist, placed
database and tree stage's database are byte for byte those of run r13 (written to DEF and
compared), and the later stages' scripts run the same commands for the base; `make
signoff` was not run again on them, so the base's figures below stay r13's, from commit
3791023.

What changed since r12 (run record r13):

- the clock trees are laid out from the floorplan: each clock port's loads are sorted by
  region (the channel fences and the east region, found by query) and kind, each group
  has a tap (a channel's at its east mouth), a trunk runs north from the `clk_core` port
  along the macro column's east edge, the tree builder builds only the subtrees below the
  taps and gates, and the flow balances the groups with delay cells and buffers and feeds
  each SRAM pair from its channel's mouth (specification, section *Clock tree*);
- placement lets one tie cell serve up to eight tied pins within 20 um (3,747 of 5,073
  tie cells taken out, 27,200 um2);
- `make check-clock-plan` names the pins of each failing budget and fails a clock net
  that would cross the macro column; its bad case now also moves a C3 register onto a C1
  clock net;
- `make views` and `make signoff` copy the sign-off run's timing reports (worst setup and
  hold paths by mode and corner) and static IR drop reports into the views, checked
  against the run's input hashes (`views-reports`, with its bad case).

Closed on r13, base: everything that r12 closed (setup and hold at every corner and mode,
clock slew and port skew, slew, capacitance and fanout, DRC, LVS, static IR drop,
placement, routing, antenna, grid, macros, power, parasitics, corners, sdc, constraints
and exceptions, the bench with coverage and mutants, gatesim on the ECO stage's netlist,
equiv, rtl, structure, crossings, size, the outline goals, the committed views against a
fresh build and the figures of `runs/signoff.csv`), and now also the project's clock plan
(spread 0.359 ns against 0.6 ns, tree slew 0.117 ns against 0.15 ns, no clock net over
the column) and layout (utilization 51.5%, east region 58.0% against 59.0%) checks, with
the scan shift, TopMetal2, clock-slew, floorplan and four-state reset checks and every
bad case.

Open for the base: the two surviving mutants, which show at no port (rows in
`signoff/pending`).

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | +0.055 ns | r13 |
| hold | WNS >= 0 at every corner and mode | +0.049 ns | r13 |
| clock slew and port skew | sign-off's bars | pass; worst clock pin 64 ps (150) at the typical corner | r13 |
| clock plan (own check) | budgets of the specification's *Clock tree* | pass: clk_core spread 0.359 ns (0.6), tree slew 0.117 ns (0.15), no net over the column, SRAM lead 0.765 to 0.863 ns (0.8 +- 0.25), clk_cfg 0.014 ns from clk_core (0.15) | r13 |
| slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.527 ns (0.595) at the slow corner | r13 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r13, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r13, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r13, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the ECO stage's netlist; 98.7% lines, 97.2% branches; 28 of 30 and 20 of 20 | r13 |
| planned size | about 29,000 cells (ab about 31,500) | 28,498 after synthesis (ab 30,916) | r13 |
| utilization, base | 51.5% | 51.5% routed (east region 58.0%, floorplan 59.0%) | r13 |
| static IR drop | 3% per rail | 0.080% (0.96 mV) at 28.41 mW on the workload, typical corner | r13 |
| power, workload, typical corner | to be measured | 28.41 mW | r13 |
| LVS, DRC | clean | pass | r13 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass | r13 |

## Revision ab

Revision ab adds region 1, the customer's A/B update image, with its own key, nonce,
flash window and tag base, and the fault quota of review finding S3. Its RTL is
`eco/ab/rtl.patch` on a copy of the frozen RTL (`make ab-rtl`), so both revisions build
from one commit, and its flow is the base's with the pins copied from the same pin file
(`make ab-eco`). Its sign-off configuration is `signoff/nusakan_xip_ab.toml`, with the
same locked limits and a `[frozen]` check of pins, pin order and outline against the
base's layout of the same stage. The Murphi models of both regions (`make model-ab`) and
their bad case (`make model-ab-bad`) are described in the specification, section
*Protocol models*.

| figure | ab | run |
|---|---|---|
| cells after synthesis | 30,916 (planned about 31,500) | ab04 |
| base testbench unchanged, with the eight ab tests chained in (`tb/runs_ab.txt`) | 12 of 12 runs on the RTL and on the ECO stage's netlist | ab04 |
| setup at the slow corner | -0.170 ns, 10 endpoints (the fetch address into the line ways); ab02: -0.374 ns | ab04 |
| hold | +0.041 ns | ab04 |
| slew, capacitance, fanout | 0 pins over (ab02: 2 slew misses at the tag ways) | ab04 |
| clock slew and port skew | pass; worst clock pin 112 ps (150) at the typical corner | ab04 |
| routed utilization, east region (`make check-layout`) | 62.1%, 70.9% (own targets 58% and 64%) | ab04 |
| TopMetal1 straps and feed points against the base | equal (`make check-grid-frozen`) | ab04 against r12 |
| static IR drop, power (workload, typical corner) | 0.079% (0.95 mV), 28.98 mW | ab04 |

`make ab-signoff` on ab04 ends `SIGNOFF OPEN nusakan_xip_ab (not signed off): 31 passed;
open: slack; not applicable: levels, faults`. It passes DRC, LVS, IR drop, hold,
electrical, the clock checks, the frozen pins, pin order and outline against the base's
ECO stage, the bench with the ab tests, and gatesim, which runs the base testbench
unchanged with the ab tests chained in on the ECO stage's netlist. Coverage is 98.9% of
lines and 98.1% of branches, and 27 of 30 mutants and 19 of 20 in control logic are
caught. Its ECO round also took an edit file that clocked the AES state registers about
0.3 ns later (run record ab04).

Run ab06 built ab again from a clean checkout of commit c45e198 on the base's new flow
(clock trees laid out from the floorplan, shared tie cells) without that edit, every stage
from `make ab-eco` in ab's build folder (run record ab06): -0.399 ns of setup on the hit
path into HRDATA, clock tree slew 0.157 ns, 59.9% and 69.0%.

Run ab07 (commit 5d682a6, run record ab07) changes ab's flow at the causes read on ab06's
layout, with switches that stay off for the base (the base's netlist, placement and tree
are those of r13, compared byte for byte): the line ways' merge gates are found by query
and held at the channel mouths through global placement, with a buffer tree of their own
for each hit select (specification, section *Macro column and channels*); the tree's
buffers that drive only register clock pins are `sg13g2_buf_4` where the slew allows, and
a clock gate gets a drive buffer from 20 um of reach (section *Clock tree*). It was built
from synthesis by `make ab-eco` in a build folder of its own and judged by a partial
sign-off run and the project's checks, not by `make ab-signoff`; DRC, LVS, IR drop, the
bench and gatesim were not run on it, and the committed ab views stay those of ab04:

| figure | ab07e | ab07 | ab06 | ab04 |
|---|---|---|---|---|
| setup at the slow corner (sign-off) | -0.020 ns, 1 endpoint: `fetch_htrans[1]` into `A_MEN` of line way 3 | -0.188 ns, 3 endpoints, TNS -0.204 ns, all from `fetch_haddr` into the line ways' addresses | -0.399 ns, 14 endpoints, TNS -1.662 ns, the hit path into `fetch_hrdata` | -0.170 ns, 10 endpoints, TNS -0.946 ns, `fetch_haddr[10]` into line way 2 |
| hold (sign-off) | +0.041 ns | +0.029 ns | +0.042 ns | +0.041 ns |
| slew, capacitance, fanout (sign-off) | 0 pins over | 1 slew miss: `A_WEN` of line way 2, 0.647 ns (0.595) | 0 | 0 |
| clock slew and port skew, routing, power, frozen pins, pin order and outline | pass; 29.02 mW | pass; 28.98 mW | pass; 30.00 mW | pass; 28.98 mW |
| clock plan (`make check-clock-plan`, ab's settings) | tree slew 0.152 ns (0.15, fail); spread 0.537 ns (0.6), no net over the column | pass: spread 0.557 ns, tree slew 0.149 ns | spread 0.398 ns, tree slew 0.157 ns (fail) | spread 0.559 ns, tree slew 0.454 ns (fail) |
| routed utilization, east region (`make check-layout`) | 59.0%, 68.3% (own targets 58% and 64%) | 58.8%, 68.1% | 59.9%, 69.0% | 62.1%, 70.9% |
| cell area (sign-off) | 793,526 um2 | 791,091 um2 | 805,615 um2 | 836,212 um2 |

Also tried and recorded in run record ab07, each kept off: the fetch select strip of ab06
with the way merge (stopped at global routing, -0.229 ns against ab07's -0.130 ns), the
last address select stage held at the mouths (the fetch paths -0.02 ns at the tree stage
against -0.22 ns, but -0.655 ns at global routing on the region view's tag burst adder,
stopped), area recovery in the ECO round (0.2 points of utilization for 5.7 ns of TNS),
a sizing pass on the extraction in the ECO round (OpenROAD stopped with signal 11 in its
first move), and clock driver sizing over every input of a clock net in the ECO round
(tree slew 0.129 ns, but setup -0.234 ns on the flow's extraction). Run ab07e is ab07's ECO stage again with ab's present round, which also
draws again the early repair's slew buffers on failing paths (one stood 400 um off ab07's
worst fetch path) and keeps a 30% electrical margin (ab07's `A_WEN` slew was read 36%
below the extraction on global routes); it is the figure of ab's present flow.

Open for ab, each a row in `signoff/pending` with its figure, cause and attempts: setup
(ab07e -0.020 ns on one fetch enable path), the clock plan's tree slew (0.152 ns in ab07e
against 0.15 ns; ab07 passed at 0.149 ns), the utilization of the outline (59.0% and
68.3% in ab07e, 58.8% and 68.1% in ab07, against ab's floorplan targets of 58% and 64% and
the requirements' plan of about 56%), and the two mutants. `make ab-signoff` has not been
run on ab07e, so DRC, LVS, IR drop, the bench with the ab tests and gatesim stand as
measured on ab04.

## Release 1.0

Release 1.0 is commit fa1de4e. Both revisions were built from one clean checkout with an
empty build folder (runs r11 and ab02: `make eco` and `make ab-eco` from commit cc2b887,
with the checkout moved to 89369c9 before the ECO stage, and no input of synthesis to the
final stage different between the two). Their views were then built and committed, and
both release runs read that checkout at fa1de4e (the ab run was started at 5b3d61f, which
differs only in the base configuration's `[[rebuilt]]` entries).

| revision | command | verdict | main figures | run |
|---|---|---|---|---|
| base | `signoff run signoff/nusakan_xip.toml --release` | `SIGNOFF FAIL nusakan_xip (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, levels, faults` | setup +0.027 ns, hold +0.036 ns, 1 slew miss, 1 clock pin at 172 ps (150), DRC clean, IR 0.095% | r11 |
| ab | `signoff run signoff/nusakan_xip_ab.toml --release` | `SIGNOFF FAIL nusakan_xip_ab (not signed off): 30 passed; failed: slack, electrical; not applicable: levels, faults` | setup -0.374 ns (19 endpoints), hold +0.058 ns, 2 slew misses, DRC clean, IR 0.079% | ab02 |

The same checkout's ordinary sign-off runs, which read the pending list, end
`SIGNOFF OPEN nusakan_xip (not signed off): 29 passed; open: clocks, electrical; not
applicable: frozen, levels, faults` and `SIGNOFF OPEN nusakan_xip_ab (not signed off): 30
passed; open: slack, electrical; not applicable: levels, faults` (`signoff run
signoff/NAME.toml`, with their own output folders).

A release run applies the release bars, under which an item on the pending list fails
too, so a release run of a block with open items ends SIGNOFF FAIL. The figures that a
release run compares are those of `runs/signoff.csv`, written by a run of their own
(`--record`) on the same layouts.

To rebuild a revision and its views from a clean checkout: `make eco views` for the base,
and `make ab-eco ab-views` for ab (about three hours each on eight threads), then
`make signoff SIGNOFF_ARGS=--release` and `make ab-signoff SIGNOFF_ARGS=--release`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis through the ECO round (the signed stage, `SIGNOFF_STAGE=eco`), builds its LEF and Liberty views, runs the full `signoff run -D stage=eco` and every check of the project, and fails unless all pass (hours; outside CI). `SIGNOFF_ARGS="--release"` makes it a release run |
| `make ab-signoff` | the same for revision ab, with the frozen-grid check against the base's layout (which it builds first) |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout, and the ECO round on it, whose layout is the one signed off |
| `make ab-rtl`, `make ab-eco`, `make ab-views` and the other `ab-` stages | revision ab: the patched RTL in `build/ab/rtl`, and the flow and views on it in `build/nusakan_xip_ab`, inside the base's outline with the frozen pins |
| `make check-clock-plan`, `make check-clock-plan-bad` | the clock plan measured on the extracted layout (latency and spread per group, SRAM lead, clk_cfg alignment, clock-pin slew), and its failure on a broken tree |
| `make check-grid-frozen`, `make check-grid-frozen-bad` | revision ab's TopMetal1 straps and feed points against the base's, and its failure on a moved strap |
| `make views`, `make ab-views` | the hand-off views of each revision from its signed stage: GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners (one OpenROAD session a corner), netlist and SDC per mode, in `build/nusakan_xip/views` and `build/nusakan_xip_ab/views` |
| `scripts/fit_layer_rc.py ROUTED.def EXTRACTED.spef` | fits wire resistance and capacitance per layer to an extracted layout (the `layer_rc` values of the flow's setup come from r09) |
| `make frozen-pins` | rewrites the pin file `flow/nusakan_xip/pins.txt` from a routed layout (it holds the pins of the freeze run r06) |
| `make check-layout`, `make check-topmetal2` and their `-bad` cases | utilization, densities and routing layers of the routed database, and TopMetal2 (with TM2.bR) in the GDS |
| `make bench` | the testbench runs under `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/nusakan_xip/` |
| `make model`, `make model-ab`, `make model-ab-bad` | the Murphi protocol models of the base and of revision ab's two regions, and the ab models' failure on a copy whose hit check ignores the region (needs the Debian package rumur; not run in CI) |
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
