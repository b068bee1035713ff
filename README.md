# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz, as two revisions in one outline:
`base` with one authenticated region, and `ab` with a second region for an A/B update
image.

![Routed layout of the base after the timing ECO, run r18](runs/pictures/r18_ecofix.png)

## Status

Both revisions are signed off on main's RTL by the sign-off command, and every step of
`make signoff` and `make ab-signoff` passes. The figures come from runs r18 (base, commit
cf6b031) and ab19 (ab, commit 4ab01e6, its figures and views recorded at the commit after
it). Runs r20 and ab20 rebuilt both from an empty build folder on a clean checkout of
commit b9dd6ef under the release bars: every LEF and Liberty view byte for byte (and the
base's signed database), the recorded figures equal, and every step of both targets
passing. The committed timing and IR drop reports and sign-off records are those of r20
and ab20. Release 1.2 (commit 53dcab9) is still the latest release: no release commit of
main's RTL has been declared.

| revision | RTL | signed layout | sign-off | run |
|---|---|---|---|---|
| base | `rtl/` (unchanged since 678566f) | timing ECO `ecofix`, run r18; rebuilt byte for byte from an empty folder under the release bars in runs r19 and r20 | `SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults` (release bars, r20); `MAKE SIGNOFF PASS`, 18 of 18 steps | r18, r19, r20 |
| ab | `rtl/` with ab's patch (from 959c64e) | timing ECO after the area recovery `reclose`, run ab19; its views rebuilt byte for byte from an empty folder under the release bars in run ab20 | `SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults` (release bars, ab20); `MAKE AB-SIGNOFF PASS`, 22 of 22 steps | ab19, ab20 |

Main's RTL holds three mends made after release 1.2. Each has a test in the testbench that
fails on the RTL before it.

- Prefetch candidate (design review, row P1; RTL of both revisions, commits 72aade5 and
  678566f). A candidate is probed in an idle fetch-port cycle, and a demand miss takes the
  probe pipeline from a prefetch probe that has not decided. The candidate is fetched as
  soon as a slot is free and never goes out ahead of a newer demand miss (test
  `prefetch_idle`).
- Late miss beats (row P2, same commits). A fetch waiting for its miss answer waits on its
  line's slot as soon as a prefetch allocates the line, so a missed beat reaches the port
  two edges after its R handshake at every `GHASH_DIGIT` (test `miss_beat_latency`, at
  `GHASH_DIGIT` = 8 in `make bench-digits`).
- Region-1 fetch after `rst_cfg_n` alone (row C1; revision ab only, ab's patch from commit
  959c64e). From the `clk_core` edge at which a region's ENABLE bit clears, its lines in
  flight are dropped and no miss of it is probed. A fetch of it that completes by the
  second `clk_core` edge after that edge is answered as before, and every later completion
  is ERROR, ERROR (interface document, section *Starting and stopping a region*). A region
  that waits for its disable never reads its cleared window, tag base and nonce (test
  `ab_reset_cfg`).

Closed on both revisions: setup and hold at every corner and mode, clock slew and port
skew, slew, capacitance and fanout, DRC, LVS, static IR drop, placement, routing, antenna,
grid, macros, power, parasitics, corners, sdc, constraints and exceptions, the testbench
with coverage and mutants, gatesim on the synthesized and signed netlists, equiv, rtl,
structure, crossings, size, the outline goals, the committed views against a fresh build,
and every check of the project with its bad case. For ab also the frozen pins, pin order,
outline and grid against the base's signed stage.

Open:

- A release of main's RTL: no release commit has been declared. Both targets pass under
  the release bars on commit b9dd6ef (runs r20 and ab20), whose flow inputs and views are
  those of this commit.
- The two surviving mutants, the same two mutations in the base's draw and in ab's (rows in
  `signoff/pending`).
- The weakness of ab's tree stage described in section *Revision ab*.

### Base

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | +0.018 ns | r18 |
| hold | WNS >= 0 at every corner and mode | +0.030 ns | r18 |
| clock slew and port skew | sign-off's bars | pass; worst clock pin 66 ps (150) at the typical corner, port skew 0.105 ns (0.5) | r18 |
| clock plan (own check) | budgets of the specification's *Clock tree* | pass: clk_core spread 0.320 ns (0.6), tree slew 0.112 ns (0.15), no net over the column, SRAM lead 0.749 to 0.900 ns (0.8 +- 0.25), clk_cfg 0.056 ns from clk_core (0.15) | r18 |
| slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.514 ns (0.595) at the slow corner | r18 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r18, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r18, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r18, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the synthesized and signed netlists; 97.7% lines, 96.3% branches; 28 of 30 and 20 of 20 | r18 |
| planned size | about 29,000 cells | 28,547 after synthesis | r18 |
| utilization | 51.5% | 52.2% routed (east region 58.8%, floorplan 59.0%) | r18 |
| static IR drop | 3% per rail | 0.084% (1.01 mV) at 28.60 mW on the workload, typical corner | r18 |
| power, workload, typical corner | to be measured | 28.60 mW | r18 |
| LVS, DRC | clean | pass | r18 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass | r18 |

### Revision ab

| figure | ab19 (ab20 repeats every figure) |
|---|---|
| setup at the slow corner | +0.051 ns (flow: +0.052 ns) |
| hold | +0.026 ns |
| cells after synthesis | 30,970 |
| cell area | 729,670 um2 |
| utilization | 54.2% routed (56%), east region 62.7% (64%); floorplan check on the placed database 51.9%, east region 59.7% |
| clock plan | spread 0.361 ns (0.6), tree slew 0.125 ns (0.15) |
| power, workload, typical corner | 28.10 mW |
| testbench | 16 of 16 items, gatesim 24 of 24, mutants pass |
| DRC, LVS, IR, frozen items and grid | pass |

![Routed layout of revision ab after the timing ECO that follows the area recovery, run ab20 (ab19's layout)](runs/pictures/ab20_reclose.png)

## Revision ab

Revision ab adds region 1, the customer's A/B update image, with its own key, nonce,
flash window and tag base, and the fault quota of review finding S3. Its RTL is
`eco/ab/rtl.patch` applied to a copy of the frozen RTL (`make ab-rtl`), so both revisions
build from one commit. Its flow is the base's, inside the base's outline, with the pins
copied from the same pin file and the base's power grid. Its sign-off configuration is
`signoff/nusakan_xip_ab.toml`, with the same locked limits and a `[frozen]` check of pins,
pin order and outline against the base's signed stage. The Murphi models of both regions
(`make model-ab`) and their bad case (`make model-ab-bad`) are described in the
specification, section *Protocol models*.

Both revisions run the ECO round and the timing ECO on it (`ecofix`), which is the base's
signed stage. Revision ab then runs an area recovery (`recover`) and the timing ECO once
more on the recovery's layout (`reclose`), which is its signed stage. Ab's placement holds
the way merge gates, the last address stages and the transfer start at the channel mouths
and times the SRAM clock pins at their routed lead (specification, sections *Clock tree*
and *Macro column and channels*). No ECO script or patch is out of use: every stage above
runs in both chains, and `AB_ECO_EDITS` is empty.

A known weakness of ab's tree stage stays: the leaf buffer rule reads the slews of most
`clk_core` leaves on a timing graph that still holds the replaced `sg13g2_buf_8` arcs, so
it keeps `sg13g2_buf_4` on leaves that read over its 0.10 ns, and the timing ECO sizes the
tree buffers over 0.135 ns instead (specification, section *Parasitics*).

## Releases

| release | commit | base | ab | record |
|---|---|---|---|---|
| 1.2 | 53dcab9 | `SIGNOFF PASS` under the release bars and `MAKE SIGNOFF PASS` (18 of 18 steps) | `SIGNOFF PASS` under the release bars; `MAKE AB-SIGNOFF FAIL 2`: `check-clock-plan` and `check-layout` stopped on a fault of the target before reading the layout, and pass when run alone on the same build (fixed in commit d716790) | runs r15 and ab16 |
| 1.1 | 5283782 | `SIGNOFF PASS` under the release bars, `MAKE SIGNOFF PASS` | `SIGNOFF PASS` under the release bars; the clock plan's tree slew (0.151 ns against 0.15 ns) and the layout check (59.0%, east region 68.3%) missed | runs r14 and ab08 |
| 1.0 | fa1de4e | `SIGNOFF FAIL` (clocks, electrical) | `SIGNOFF FAIL` (slack, electrical) | runs r11 and ab02 |

Release 1.2's RTL has the faults of design review rows C1 (revision ab), P1 and P2 (both
revisions), whose mends are on main (section *Status*). Its views and reports are in the
tree at commit 53dcab9. A release is rebuilt from a clean checkout of its commit with an
empty build folder: `make signoff SIGNOFF_ARGS=--release` and `make ab-signoff
SIGNOFF_ARGS=--release`, side by side in one build folder (about three hours for the base
and four and a quarter for ab on four threads a stage and eight for detailed routing; run
records r20 and ab20). A release run applies the release bars, under which an item on the
pending list fails too, and compares the figures of `runs/signoff.csv`, which a run of
their own (`--record`) writes on the same layouts.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, `make bench-digits`, ab's RTL with its testbench (`signoff run --only lock,design,bench` on ab's configuration) and its four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis through its signed stage (`SIGNOFF_STAGE=ecofix`), builds its LEF and Liberty views, runs the full `signoff run` on that stage and every check of the project, and fails unless all pass (hours; outside CI). `SIGNOFF_ARGS="--release"` makes it a release run |
| `make ab-signoff` | the same for revision ab on its signed stage (`AB_SIGNOFF_STAGE=reclose`), with every project check of `make signoff` and its bad case on ab's database, netlist and RTL, the frozen grid check and its bad case, and the route guards' bad cases. It builds the base's signed stage, which the frozen items are held to, under a lock that `make signoff` also takes, so that the two targets can run side by side in one build folder |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout, and the ECO round on it |
| `make ecofix`, `make ab-ecofix` | the timing ECO on the ECO round's routed database (specification, section *Parasitics*): dummy clock loads east of the column move into their channel, tree buffers and SRAM input drivers are sized for slew, launch registers of paths under 0.05 ns take their clock a tree level earlier, fenced cells whose nets lie east of the column leave their fence, cells on paths under 0.05 ns are sized up and the clock advance runs again, and only the changed cells' nets are routed again |
| `make ab-recover` | the area recovery on ab's timing ECO layout: repair buffers out on paths that keep 0.10 ns of setup slack, every buffer ahead of an SRAM pin kept, only the changed nets routed again (sizing down is written but off, `recover_size_down`) |
| `make ab-reclose` | the timing ECO once more, on the area recovery's routed database (`ECOFIX_STAGE="recover reclose"`), because the recovery's route changes the coupling of nets beside those it routes again |
| `make route-guards-bad` | the timing ECO's and the recovery's route guards (nets without wires, antenna violations), each seen to stop on a bad copy of ab's signed layout |
| `make ab-rtl` and the other `ab-` stages | revision ab: the patched RTL in `build/ab/rtl`, and the flow and views on it in `build/nusakan_xip_ab` |
| `make views`, `make ab-views` | the hand-off views of each revision from its signed stage: GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners (one OpenROAD session a corner), netlist and SDC per mode |
| `make check-clock-plan`, `make check-clock-plan-bad` | the clock plan measured on the extracted layout (latency and spread per group, SRAM lead, clk_cfg alignment, clock-pin slew), and its failure on a broken tree |
| `make check-grid-frozen`, `make check-grid-frozen-bad` | revision ab's TopMetal1 straps and feed points against the base's, and its failure on a moved strap |
| `make check-layout`, `make check-topmetal2` and their `-bad` cases | utilization, densities and routing layers of the routed database, and TopMetal2 (with TM2.bR) in the GDS |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation through every chain of the signed stage, and its failure on a database with crossed chains |
| `make check-floorplan`, `make check-floorplan-case` | the floorplan and scan-target check on the placed design, and its failure on a bad case |
| `make reset-x`, `make reset-x-bad` | the four-state reset check, and its failure on a design with a missing reset |
| `make bench` | the testbench runs under `signoff` |
| `make bench-digits` | the testbench built at `GHASH_DIGIT` = 8 and 16 (a copy of the RTL with the default changed, since the sign-off bench overrides no parameter), with the runs of `tb/runs_digits.txt` and `+ghash_digit`, one PASS or FAIL line a run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/nusakan_xip/` |
| `make model`, `make model-ab`, `make model-ab-bad` | the Murphi protocol models of the base and of revision ab's two regions, and the ab models' failure on a copy whose hit check ignores the region (needs the Debian package rumur; not run in CI) |
| `make frozen-pins` | rewrites the pin file `flow/nusakan_xip/pins.txt` from a routed layout (it holds the pins of the freeze run r06) |
| `scripts/fit_layer_rc.py ROUTED.def EXTRACTED.spef` | fits wire resistance and capacitance per layer to an extracted layout (the `layer_rc` values of the flow's setup come from run r09) |
| `scripts/probe_stage_paths.tcl` | the worst setup paths of a stage's database on placement parasitics, with the fetch inputs into the line cache (usage in its first lines) |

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
