# Nusakan-XIP

Nusakan-XIP is the authenticated execute-in-place engine of a secure-boot
microcontroller. It sits between the core's instruction fetch (AHB-Lite, 64-bit) and the
octal-SPI flash controller (AXI4, 64-bit, four-beat bursts), decrypts each 32-byte flash
line with AES-128 in counter mode, checks its 64-bit truncated GCM tag, and keeps lines
and tags in caches built from eight IHP SG13G2 SRAM macros. Missed lines reach the core
as they arrive, marked as poisoned, and are released once their tag has been checked.
The block is hardened flat in IHP SG13G2 at 133 MHz.

![Routed layout of the base after the timing ECO, run r18](runs/pictures/r18_ecofix.png)

## Status

Release 1.2 (commit 53dcab9) is the latest release. Main is not a release: its RTL has
moved on from release 1.2, the base is signed off on main's RTL by the sign-off command,
and revision ab is not.

- RTL after release 1.2, in `rtl/` and ab's patch (commits 72aade5 and 678566f): a
  prefetch candidate is probed in an idle fetch-port cycle, so it no longer waits for the
  next transfer and then goes out ahead of that transfer's own miss; a demand miss takes
  the probe pipeline from a prefetch probe that has not decided; and a fetch waiting for
  its miss answer waits on its line's slot as soon as a prefetch allocates it, so a missed
  beat reaches the port two edges after its R handshake also at `GHASH_DIGIT` = 8 (it took
  up to five). The testbench has a test for each (`prefetch_idle` and `miss_beat_latency`,
  specification, section *Verification*), each seen to fail on the RTL of release 1.2, and
  `make bench-digits` runs the testbench at `GHASH_DIGIT` = 8 and 16.
- Base: signed off on main's RTL (`rtl/` is unchanged since 678566f). Run r18 on commit
  cf6b031, with the figures recorded at 7e4b172: `make signoff` ends `SIGNOFF PASS
  nusakan_xip: 31 passed; not applicable: frozen, levels, faults` and passes all 18 of
  its steps. The base's signed stage is now the timing ECO on its ECO round (`ecofix`),
  since its ECO round ended at -0.294 ns on this layout. No ECO script or patch fell out
  of use: the chain still runs the ECO round, on which the timing ECO runs. A release run
  (a clean checkout at the start of a session, `SIGNOFF_ARGS="--release"`) has not been
  made on main. After r18 the testbench gained the test `ab_reset_cfg`, which only ab's
  runs name; the base's runs are unchanged, and CI runs them with coverage and mutants,
  but no full sign-off run has been made on main's latest commit.
- Revision ab's RTL after release 1.2, in ab's patch alone (commit 959c64e): a region
  whose ENABLE bit has cleared drops its lines at that edge and answers its fetches with
  ERROR from the next, so after `rst_cfg_n` alone region 1 no longer reads its cleared
  window, tag base and nonce while region 0 is disabled first (design review, row C1;
  interface document, section *Resets*). Test `ab_reset_cfg` fails on the previous patch
  and passes on this one.
- Revision ab: open. It has no signed layout of main's RTL. Run ab17 laid out ab's RTL of
  678566f and ended its signed stage (`reclose`) at -0.166 ns, on the fetch inputs into
  `A_MEN` of the line ways, so it was not signed off (run record ab17). Run ab18 laid out
  the current RTL with its placement timing the SRAM clock pins at the lead that the
  sign-off reads (commit c025c60), and was stopped at -0.439 ns after its timing ECO, on
  `fetch_hsel` into `A_MEN` of the line ways (run record ab18). The AHB start runs from the
  north pins to `port_start` beside the fetch port's registers at the die's middle and
  back north into the channels, and the routed extraction reads those nets 0.5 ns slower
  than the placement's estimate. The fix of that path is open.
- Commit c025c60 changed the placement script only inside the branch that revision ab
  alone takes. `make ecofix` on r18's build folder then ran the base's placement again,
  and its database equals r18's (md5), so every later stage was up to date and r18's
  signed files are unchanged (md5 of the synthesized netlist and of the placement, tree,
  routing, final, ECO round and timing ECO databases compared).
- `make ab-signoff` runs every check of `make signoff` with its bad cases on ab's own
  database, netlist and RTL (scan shift through ab's eight chains, four-state reset,
  floorplan and clock slew), and CI builds ab's RTL and runs ab's testbench and reset
  check. Those steps have not run on a routed ab layout of the current RTL.

The base's figures below are run r18's (commit cf6b031, `make signoff
SIGNOFF_ARGS="--record -j 6"`, then a second run with `-j 6` that compared the recorded
figures), unless another run is named. Release 1.2's figures are in section *Release 1.2*.

Closed on the base (r18): setup and hold at every corner and mode, clock slew and port
skew, slew, capacitance and fanout, DRC, LVS, static IR drop, placement, routing, antenna,
grid, macros, power, parasitics, corners, sdc, constraints and exceptions, the bench with
coverage and mutants, gatesim on the synthesized and signed netlists, equiv, rtl,
structure, crossings, size, the outline goals, the committed views against a fresh build,
the figures of `runs/signoff.csv`, and every check of the project: the clock plan, layout,
scan shift, TopMetal2, clock slew, floorplan and four-state reset checks, with every bad
case.

Open: revision ab's layout of the current RTL and its sign-off with `make ab-signoff`
passing every step; a release run of both targets on main; the release run of the extended
`make ab-signoff` (row `make-ab-signoff-release` in `signoff/pending`); the surviving
mutants listed in `signoff/pending`. A known weakness of ab's tree stage (the leaf buffer
rule, section *Revision ab*) is documented and not repaired in the flow.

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
| planned size | about 29,000 cells (ab about 31,500) | 28,547 after synthesis | r18 |
| utilization, base | 51.5% | 52.2% routed (east region 58.8%, floorplan 59.0%) | r18 |
| static IR drop | 3% per rail | 0.084% (1.01 mV) at 28.60 mW on the workload, typical corner | r18 |
| power, workload, typical corner | to be measured | 28.60 mW | r18 |
| LVS, DRC | clean | pass | r18 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass | r18 |

RTL freeze stands at commit 0c32673 (die 1,632.96 x 1,266.30 um, 2,067,817 um2), and the
pins of the freeze run r06 are a committed pin file that both revisions copy. Release 1.1
is commit 5283782 and release 1.0 is commit fa1de4e (sections *Release 1.1* and *Release
1.0*, kept as history).

## Revision ab

Revision ab adds region 1, the customer's A/B update image, with its own key, nonce,
flash window and tag base, and the fault quota of review finding S3. Its RTL is
`eco/ab/rtl.patch` on a copy of the frozen RTL (`make ab-rtl`), so both revisions build
from one commit, and its flow is the base's with the pins copied from the same pin file
(`make ab-eco`). Its sign-off configuration is `signoff/nusakan_xip_ab.toml`, with the
same locked limits and a `[frozen]` check of pins, pin order and outline against the
base's signed layout (its ECO stage). The Murphi models of both regions (`make model-ab`) and
their bad case (`make model-ab-bad`) are described in the specification, section
*Protocol models*.

In release 1.1 the signed stage of revision ab was a timing ECO on its ECO round (`make
ab-ecofix`, specification, section *Parasitics*): on the paths under 0.05 ns of setup slack
it takes a cell that a channel fence adopted although all its nets lie east of the macro
column out of the fence, then sizes cells up one step where that helps, and routes only the
changed cells' nets. After release 1.1 the area recovery follows it (`make ab-recover`,
same section), which takes repair buffers out where the paths through them keep 0.10 ns of
setup slack and routes only the changed nets, and ab signs the timing ECO run once more on
the recovery's layout (`make ab-reclose`). From run r18 the base signs the timing ECO on its
ECO round.
The table below is release 1.1's (run ab08).

| figure | ab | run |
|---|---|---|
| cells after synthesis | 30,916 (planned about 31,500) | ab08 |
| base testbench unchanged, with the eight ab tests chained in (`tb/runs_ab.txt`) | 12 of 12 runs on the RTL; gatesim 24 of 24 on the synthesized and signed netlists; coverage 98.9% lines, 98.1% branches; mutants 27 of 30 and 19 of 20 | ab08 |
| setup at the slow corner | +0.128 ns (`fetch_haddr[6]` into `A_ADDR[3]` of line way 1); ab07e -0.020 ns | ab08 |
| hold | +0.041 ns | ab08 |
| slew, capacitance, fanout | 0 pins over; worst slew 0.415 ns (0.595) | ab08 |
| clock slew and port skew | pass; worst clock pin 78 ps (150) at the typical corner | ab08 |
| clock plan (`make check-clock-plan`, ab's settings) | tree slew 0.151 ns at the slow corner (0.15, fail); spread 0.541 ns (0.6), clk_cfg 0.020 ns from clk_core, no net over the column | ab08 |
| routed utilization, east region (`make check-layout`) | 59.0%, 68.3% (own targets 58% and 64%; fail) | ab08 |
| TopMetal1 straps and feed points against the base | equal: 21 and 22 straps, 189 and 176 feed points (`make check-grid-frozen`) | ab08 against r14 |
| DRC, LVS, static IR drop, power (workload, typical corner) | pass, pass; 0.085% (1.02 mV) at 29.02 mW | ab08 |
| cell area | 793,570 um2 (base 693,199) | ab08 |

The runs that led there, each with its record: ab04 (-0.170 ns, an edit file that clocked
the AES state registers 0.3 ns later), ab06 (the base's tree laid out from the floorplan,
-0.399 ns on the hit path), ab07 (the line ways' merge gates held at the channel mouths
with their select trees, leaf clock buffers sized to their clusters and clock gate drive
buffers from 20 um; -0.188 ns), ab07e (ab07's ECO round drawing the early repair's slew
buffers on failing paths again, with a 30% electrical margin; -0.020 ns), and ab08 (the
release build, whose final and ECO stages are byte for byte ab07's and ab07e's, with the
timing ECO).

| figure | ab08 | ab07e | ab07 | ab06 | ab04 |
|---|---|---|---|---|---|
| setup at the slow corner (sign-off) | +0.128 ns | -0.020 ns, 1 endpoint | -0.188 ns, 3 endpoints | -0.399 ns, 14 endpoints | -0.170 ns, 10 endpoints |
| hold (sign-off) | +0.041 ns | +0.041 ns | +0.029 ns | +0.042 ns | +0.041 ns |
| slew, capacitance, fanout (sign-off) | 0 pins over | 0 | 1 slew miss | 0 | 0 |
| clock plan tree slew (0.15) | 0.151 ns | 0.152 ns | 0.149 ns | 0.157 ns | 0.454 ns |
| routed utilization, east region | 59.0%, 68.3% | 59.0%, 68.3% | 58.8%, 68.1% | 59.9%, 69.0% | 62.1%, 70.9% |
| cell area (sign-off) | 793,570 um2 | 793,526 um2 | 791,091 um2 | 805,615 um2 | 836,212 um2 |

Also tried and recorded in run record ab07, each kept off: the fetch select strip with the
way merge, the last address select stage held at the mouths, area recovery in the ECO
round, a sizing pass on the extraction in the ECO round (OpenROAD stopped with signal 11),
and clock driver sizing over every input of a clock net.

### Work of release 1.2

The commits between releases 1.1 and 1.2 change revision ab to reach the requirements'
utilization and to pass every check of `make ab-signoff`. Release 1.2 (run ab16) signs it.
The committed ab views and its figures in `runs/signoff.csv` are run ab15's, the
development build of the release commit's flow, which ab16 repeats byte for byte; ab's
reports under `views/reports/` are ab16's. The base's flow is unchanged in effect: its
synthesized netlist and its final and ECO stages are byte for byte r13's (run r15).

| change | where | figure | run |
|---|---|---|---|
| GHASH keeps one region's H and H^2 in Y and the register beside it and the other's in a second pair, exchanged at a line or setup of that region; the engine key is a select on `key_region` | `eco/ab/rtl.patch`; specification, sections *Regions* and *Key select*; review rows A1 to A6 | 255 flip-flops and 12,012 um2 less after synthesis; bench 16 of 16 items, coverage 98.9% and 98.1%, mutants 27 of 30 and 19 of 20 | RTL runs |
| a new cell beside the column joins the nearest channel fence only where its nets have a pin there (`fence_by_nets`) | `flow/lib/common.tcl` | no net between channels after placement's last legalization (ab08: 13); a first form of the rule strung a path through six channel feeds (-1.805 ns) | ab10, ab11 |
| ab times the standard cells with the sign-off's Liberty (`cell_liberty_dir`) | `flow/nusakan_xip_ab/setup.tcl` | the kit's Liberty read setup 67 ps worse than the sign-off on ab08 | ab08, ab10 |
| the SDC read after the extraction in the timing ECO and the reports | `flow/lib/ecofix.tcl`, `flow/lib/eco.tcl` | the timing ECO's input of ab08 read -0.090 ns where the sign-off's order reads -0.084 ns | ab08 |
| the east gate tap's split tree (`clock_split_taps`) | `flow/nusakan_xip/clock.tcl` | on ab08's placement the tap's worst pin 0.087 ns on the final extraction (0.155 ns before) | trial on ab08 |
| route guards and their bad case (`make route-guards-bad`) | `flow/lib/route_guards.tcl` | FLW-0071 and FLW-0072 seen to stop on bad copies of ab08's layout | ab08 |
| area recovery stage (`make ab-recover`), buffer removal only, every SRAM driver kept, ahead of ab's signed stage | `flow/lib/recover.tcl`, `eco/ab.mk`, `signoff/nusakan_xip_ab.toml` | on ab08 with sizing down: -0.148 ns and 17 SRAM input slews over at the sign-off; removal only: on ab11 1,614 buffers and 25,670 um2 out (54.9%), on ab13 1,689 and 27,250 um2 (55.1%), -7 ps of setup | ab08r, ab11r, ab13 |
| the placement times the SRAM clock pins 0.8 ns ahead of the ideal clock (`sram_lead_at_placement`) | `flow/lib/place.tcl` | ab11's placement read the fetch port into the line ways at +0.215 ns with ideal clocks and -0.585 ns with the lead; in ab13 no fetch path fails after the ECO round (-0.089 ns against ab11's -0.227 ns) | ab13 |
| a buffer or inverter joins a channel fence by its output net's pins only | `flow/lib/common.tcl` | alone (ab12) the ECO round read -0.829 ns; kept with the lead | ab12, ab13 |
| layout check at the requirements' 56% (east region 64%) | `flow/nusakan_xip_ab/setup.tcl` | pass on ab14: 55.0%, east region 63.9% | ab14 |
| the timing ECO moves dummy clock loads into their channel, sizes tree buffers over 0.135 ns and SRAM input drivers over 90% of the Liberty limit, and advances the launch clock of failing paths by one tree level, twice | `flow/lib/ecofix.tcl`; specification, section *Parasitics* | on ab13's round: -0.089 to +0.025 ns on the flow's extraction; after the recovery clock plan 0.126 ns and no SRAM slew over, setup -0.041 ns at the sign-off | ab14a, ab14 |
| the timing ECO once more after the area recovery (`make ab-reclose`), ab's signed stage | `flow/lib/ecofix.tcl` (`ECOFIX_STAGE`), `flow/flow.mk`, `eco/ab.mk`, `signoff/nusakan_xip_ab.toml` | trial on ab14's recovery: -0.041 to +0.051 ns at the sign-off, 72 um2 more, clock plan 0.123 ns | ab14r |
| a repeater whose output drives nothing (the tree builder's dummy loads) joins a channel fence by its input net's pins | `flow/lib/common.tcl` (`net_in_channel`, under `fence_by_nets`) | tree stage: 299 cells adopted by fences and none left east of the column (ab13: 287 and 12); the timing ECO's dummy-load move finds none; full sign-off SIGNOFF PASS at +0.071 ns, 54.3%, east region 63.1% | ab15 |

The builds of this work, each with its record (flow figures on the flow's extraction, which
reads the sign-off's to the picosecond on ab13 and ab14):

| figure | ab08 (release 1.1) | ab11 | ab11r | ab12 | ab13 | ab14a | ab14 | ab14r | ab15 |
|---|---|---|---|---|---|---|---|---|---|
| commit | 77ce628 | 0c6dc5a | 925ebe4 on ab11 | 925ebe4 and the fence rule | 0ae4d85 | ecofix.tcl with one clock advance, on ab13's ECO round | ccdf1b0, on ab13's ECO round | ab14's recovery, the timing ECO again (trial of 65841b7's stage) | 3838642 |
| stage reached | timing ECO (signed) | timing ECO | recovery | ECO round | recovery | recovery | recovery | timing ECO after the recovery | timing ECO after the recovery (signed), full sign-off |
| setup, worst | +0.128 ns (sign-off) | -0.216 ns | -0.254 ns | -0.829 ns | -0.083 ns (sign-off) | -0.013 ns (sign-off) | -0.041 ns (sign-off) | +0.051 ns (sign-off) | +0.071 ns (sign-off) |
| hold, fast corner | +0.041 ns (sign-off) | +0.016 ns | +0.011 ns | +0.005 ns | +0.017 ns (sign-off) | +0.017 ns (sign-off) | +0.016 ns (sign-off) | +0.010 ns (sign-off) | +0.028 ns (sign-off) |
| `make check-layout` | 59.0%, east 68.3% | 56.8%, 65.6% (ECO round) | pass: 54.9%, 63.4% | 57.3%, 66.1% (ECO round) | 55.1%, east 64.0% over its limit (fail) | pass: 55.0%, 63.9% | pass: 55.0%, 63.9% | pass: 55.0%, 63.9% | pass: 54.3%, 63.1% |
| `make check-clock-plan`, slow corner | 0.151 ns (fail) | pass, 0.147 ns (ECO round) | pass, 0.145 ns | not run | 0.172 ns, 2 nets over the column (fail) | pass, 0.127 ns | pass, 0.126 ns | pass, 0.123 ns | pass, 0.125 ns |
| slew, sign-off | 0 over | not run | not run | not run | 1 over: A_WEN of line way 2, 0.621 ns (0.595) | 0 over | 0 over | 0 over | 0 over |
| cell area | 793,570 um2 | 764,323 um2 | 738,653 um2 | not reported | 741,418 um2 | 740,614 um2 | 740,417 um2 | 740,489 um2 | 730,991 um2 |
| power, workload, typical corner (sign-off) | 29.02 mW | not run | not run | not run | 28.50 mW before the recovery, 28.05 mW after | 27.93 mW | 27.91 mW | 27.91 mW | 27.74 mW |

A relocation move in the timing ECO (path cells to their nets' best point, run ab11m) read
-0.290 ns against -0.216 ns and is not in the flow.

On run ab15 every check of the sign-off and every project check of `make ab-signoff`
passed, each run alone, and the release build ab16 repeats it (section *Release 1.2*).
Open for ab: the two mutants of the base's draw and two more of ab's, whose tests are not
written yet (rows in `signoff/pending`).
The dummy loads that the fence rule left east of the column are now fenced at the tree
stage (run ab15). A known weakness stays, repaired in the timing ECO rather than at its
cause: the leaf buffer rule of the tree stage reads the slews of most `clk_core` leaves on a
timing graph that still holds the replaced `sg13g2_buf_8` arcs, so it keeps `sg13g2_buf_4`
on 107 leaves that read over its 0.10 ns at the tree stage's end, and the timing ECO sizes
the tree buffers over 0.135 ns (38 in ab15). Rebuilding the graph after the swap
(`sta::network_changed_non_sdc`) left 5 leaves over 0.10 ns (worst 0.104 ns) in a replay
of ab15's tree stage up to its balanced tree, with 129 leaves kept at `sg13g2_buf_8`
instead of 24 (about 955 um2 more, estimated). It is not in the flow, since it changes ab's
tree stage and so the signed build; the rest of the stage, routing and the sign-off were
not run with it.

A release build of ab runs every stage from synthesis, about five hours on four threads a
stage and eight for detailed routing (run ab16's stage times are in its record). Its
sign-off run took 22 minutes in release 1.1, 48 minutes on ab15 (`-j 10`) and 13 minutes
in release 1.2 (`-j 7`, run ab16, with the machine otherwise idle), DRC and the mutants the
longest items.

## Release 1.2

Release 1.2 is commit 53dcab9, which holds the recorded figures and views of the
development builds r13 (base) and ab15 (ab) with the same flow inputs. At the start of a
session a clean checkout of 53dcab9 itself was made, with `build/` linked to a new, empty
folder, and `make signoff SIGNOFF_ARGS="--release -j 7"` and `make ab-signoff
SIGNOFF_ARGS="--release -j 7"` were started side by side (runs r15 and ab16; four threads a
stage, eight for detailed routing). Each target built its revision from synthesis; ab's
target took the base's ECO stage, under the shared lock, after the base had built it. The
checkout did not move. Both builds repeat their development builds byte for byte
(synthesized netlists and the signed stages' databases compared by md5; the GDS files
differ only in the dates of their library and structure headers).

Closed on the base in release 1.2 (r15, whose figures equal r13's and r14's): setup and hold at every corner and mode, clock slew and port
skew, slew, capacitance and fanout, DRC, LVS, static IR drop, placement, routing, antenna,
grid, macros, power, parasitics, corners, sdc, constraints and exceptions, the bench with
coverage and mutants, gatesim on the ECO stage's netlist, equiv, rtl, structure,
crossings, size, the outline goals, the committed views against a fresh build, the figures
of `runs/signoff.csv`, and every check of the project: the clock plan (spread 0.359 ns
against 0.6 ns, tree slew 0.117 ns against 0.15 ns, no clock net over the column), layout
(utilization 51.5%, east region 58.0% against 59.0%), scan shift, TopMetal2, clock slew,
floorplan and four-state reset checks, with every bad case.

Open on the base in release 1.2: the two surviving mutants, which show at no port (rows
in `signoff/pending`). The table is release 1.2's.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, setup at slow corner with 5% OCV | 7.5 ns, WNS >= 0 | +0.055 ns | r15 |
| hold | WNS >= 0 at every corner and mode | +0.049 ns | r15 |
| clock slew and port skew | sign-off's bars | pass; worst clock pin 64 ps (150) at the typical corner | r15 |
| clock plan (own check) | budgets of the specification's *Clock tree* | pass: clk_core spread 0.359 ns (0.6), tree slew 0.117 ns (0.15), no net over the column, SRAM lead 0.765 to 0.863 ns (0.8 +- 0.25), clk_cfg 0.014 ns from clk_core (0.15) | r15 |
| slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.527 ns (0.595) at the slow corner | r15 |
| line rate, sequential misses, tags cached | at most 36 cycles | 36 | r15, bench workload |
| flash beat to fetch port | at most 4 cycles | 2 | r15, bench workload |
| last beat to release, GHASH_DIGIT 32 | at most 11 cycles (locked goal 12) | 9 | r15, bench workload |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs, also on the ECO stage's netlist; 98.7% lines, 97.2% branches; 28 of 30 and 20 of 20 | r15 |
| planned size | about 29,000 cells (ab about 31,500) | 28,498 after synthesis (ab 30,965, run ab16) | r15 |
| utilization, base | 51.5% | 51.5% routed (east region 58.0%, floorplan 59.0%) | r15 |
| static IR drop | 3% per rail | 0.080% (0.96 mV) at 28.41 mW on the workload, typical corner | r15 |
| power, workload, typical corner | to be measured | 28.41 mW | r15 |
| LVS, DRC | clean | pass | r15 |
| TopMetal2 free, scan shift through every chain | no shape; all chains shift | pass | r15 |

| revision | command | verdict | `make` summary | main figures | run |
|---|---|---|---|---|---|
| base | `make signoff SIGNOFF_ARGS="--release -j 7"` | `SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults` | `MAKE SIGNOFF PASS: eco PASS, views PASS, signoff PASS, views-reports PASS, check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS, check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS` | setup +0.055 ns, hold +0.049 ns, 0 electrical misses, IR 0.080%, DRC and LVS clean, 693,199 um2 (51.5%, east 58.0%), 28.41 mW | r15 |
| ab | `make ab-signoff SIGNOFF_ARGS="--release -j 7"` | `SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults` | `MAKE AB-SIGNOFF FAIL 2: ab-reclose PASS, ab-views PASS, base-eco PASS, signoff PASS, ab-views-reports PASS, check-grid-frozen PASS, check-clock-plan FAIL, check-layout FAIL, check-topmetal2 PASS, route-guards-bad PASS` | setup +0.071 ns, hold +0.028 ns, 0 electrical misses (worst slew 0.514 ns, 0.595), clock pin 97 ps (150), IR 0.082%, DRC and LVS clean, frozen pins, pin order, outline and grid pass, 730,991 um2 (54.3%, east 63.1%), 27.74 mW | ab16 |

The first run of `make signoff` ended `MAKE SIGNOFF PASS` on all 18 steps, but its
sign-off run read the lock as not applicable (`SIGNOFF PASS nusakan_xip: 30 passed; not
applicable: lock, frozen, levels, faults`), since the checkout had no locked copy beside it.
The locked copy was put beside the checkout (outside it, the checkout and build folder
unchanged) before ab's sign-off run, and `make signoff` was run a second time on the same
checkout and build; its ECO and views steps found everything up to date, and it gives the
base's line above. Run r15's record has both.

Closed for the base: every check of the sign-off under the release bars and every check
of `make signoff` with its bad cases. Closed for ab: every check of the sign-off under the release bars, including the
frozen pins, pin order and outline against the base, and the steps of `make ab-signoff`
that ran: the frozen grid, TopMetal2, the sign-off reports and the route guards' bad cases.
The two steps that failed, `check-clock-plan` and `check-layout`, stopped on ab's settings
(`FAIL settings: no ab RTL: run make ab-rtl`) before reading the layout: the target's
recipe passed ab's RTL list as make expanded it when the target started, before its first
step had made the RTL in the empty build folder (release 1.1's build had made it before the
target ran, so the fault did not show there). Run alone on the same checkout and build,
with the RTL list named as the target means to, both pass: `CLOCK PLAN PASS` at the slow,
typical and fast corners (tree slew 0.125 ns, spread 0.456 ns, `clk_cfg` offset -0.002 ns,
0 of 2,384 clock nets over the column) and `LAYOUT PASS` (54.3%, east region 63.1%).
Commit d716790 makes the shell read the list when each check step starts (seen to pass on
this build with the RTL and to fail without it); `make ab-signoff` as one target on an
empty build folder with that fix has not been run, and its release run is the open row
`make-ab-signoff-release` in `signoff/pending`. Open for both: the
surviving mutants (two of the base's draw, two more of ab's), listed in `signoff/pending`;
the testbench was held in the lock then, so the tests that would catch them are rows there.

The timing and IR drop reports of both release runs are in `views/reports/` (copied by the
`views-reports` and `ab-views-reports` steps). The commits after 53dcab9 add those
reports, the run records r15 and ab16 and these documents, and commit d716790 changes
`make ab-signoff` (no input of a flow stage, and no stage hash, changes).

To rebuild release 1.2 from a clean checkout of 53dcab9: `make signoff
SIGNOFF_ARGS=--release` and `make ab-signoff SIGNOFF_ARGS=--release` (side by side in one
build folder: about three hours for the base, run r15's `make signoff` ended at 2 h 43 min,
and five and a half for ab, run ab16's target ended at 5 h 21 min), or `make eco views`
and `make ab-reclose ab-views` for the layouts and views alone. On 53dcab9 ab's target
fails its two check steps as above unless ab's RTL was made before it starts (`make
ab-rtl`).

## Release 1.1

Release 1.1 is commit 5283782. Both revisions were built from one clean checkout of commit
77ce628, made at the start of a session with `build/` linked to a new, empty folder:
`make eco` and `make ab-eco` side by side (runs r14 and ab08; synthesis to the ECO round,
about two hours each on four threads a stage and eight for detailed routing). The
checkout then moved to commit 8328106, which adds revision ab's timing ECO stage, and
`make ab-ecofix` ran that stage alone, since no input of an earlier stage had changed;
then to 942fe15 (ab's LEF and Liberty views built from that stage) and 5283782 (ab's
figures recorded by `signoff run ... --record --only ...` on the same layout). The base's
views built from r14 equal the committed ones, and its recorded figures are r13's, whose
layout r14 repeats byte for byte. Both release runs were then made on 5283782 in that
checkout, side by side, and both targets' first steps found every stage up to date, so the
stage hashes of 5283782's inputs are those that the stages were built with:

| revision | command | verdict | `make` summary | main figures | run |
|---|---|---|---|---|---|
| base | `make signoff SIGNOFF_ARGS="--release -j 7"` | `SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults` | `MAKE SIGNOFF PASS: eco PASS, views PASS, signoff PASS, views-reports PASS, check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS, check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS` | setup +0.055 ns, hold +0.049 ns, 0 electrical misses, IR 0.080%, DRC and LVS clean | r14 |
| ab | `make ab-signoff SIGNOFF_ARGS="--release -j 7"` | `SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults` | `MAKE AB-SIGNOFF FAIL 2: base-eco PASS, ab-ecofix PASS, ab-views PASS, signoff PASS, ab-views-reports PASS, check-grid-frozen PASS, check-clock-plan FAIL, check-layout FAIL, check-topmetal2 PASS` | setup +0.128 ns, hold +0.041 ns, 0 electrical misses, IR 0.085%, DRC and LVS clean, frozen pins, pin order and outline pass | ab08 |

Both revisions end SIGNOFF PASS under the release bars, and the base passes every check
of `make signoff`. Revision ab passes every check of the sign-off, the frozen grid check
against r14 and the TopMetal2 check, and misses two of the project's planning checks in
`make ab-signoff`: the clock plan's tree slew, 0.151 ns against 0.15 ns at the slow
corner (the sign-off's own clock-pin slew bar, 150 ps at the typical corner, passes at
78 ps), and the layout check's utilization, 59.0% with 68.3% in the east region against
ab's floorplan targets of 58% and 64%. Each was a row in `signoff/pending` with its cause
and three attempts in release 1.1. The two surviving mutants of the base's draw stay listed for both.
The 1.0 rows below are kept as history.

The timing and IR drop reports of both release runs were copied to `views/reports/` by
the `views-reports` step of each target (integration notes, section *Hand-off views*).
Both have since been replaced by release 1.2's (runs r15 and ab16).
The commits after 5283782 add those reports, the run records r14 and ab08 and these
documents, and bring the text of the two pending rows of ab's planning checks to ab08's
figures; they change no input of the flow.

To rebuild release 1.1's revisions and views from a clean checkout of it: `make eco views`
for the base, and `make ab-ecofix ab-views` for ab (about two and a half hours each on
eight threads), then `make signoff SIGNOFF_ARGS=--release` and `make ab-signoff
SIGNOFF_ARGS=--release`. On the present commit ab's signed stage is `reclose`, so `make
ab-reclose ab-views` builds it (about five hours).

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

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, `make bench-digits`, ab's RTL with its testbench (`signoff run --only lock,design,bench` on ab's configuration) and its four-state reset check, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds the base from synthesis through the ECO round and the timing ECO on it (the signed stage, `SIGNOFF_STAGE=ecofix`; release 1.2 signed the ECO round), builds its LEF and Liberty views, runs the full `signoff run` on that stage and every check of the project, and fails unless all pass (hours; outside CI). `SIGNOFF_ARGS="--release"` makes it a release run |
| `make ab-signoff` | the same for revision ab on its signed stage, the timing ECO once more after the area recovery (`AB_SIGNOFF_STAGE=reclose`; release 1.1 signed the timing ECO), runs every project check of `make signoff` with its bad case on ab's database, netlist and RTL, checks the frozen items and grid against the base's signed stage, which it builds after ab's stages under a lock that `make signoff` also takes, so that the two targets can run side by side in one build folder |
| `make route`, `make final`, `make eco` | the flow up to routing, the filled and extracted layout, and the ECO round on it |
| `make ecofix`, `make ab-ecofix` | the timing ECO on the ECO round's routed database: dummy clock loads east of the column move into their channel, tree buffers and SRAM input drivers are sized for slew, launch registers of paths under 0.05 ns take their clock a tree level earlier, fenced cells whose nets lie east of the column leave their fence, then cells on paths under 0.05 ns are sized up and the clock advance runs again, and only the changed cells' nets are routed again; the base's signed stage from run r18, and revision ab's in release 1.1 |
| `make ab-recover` | the area recovery on ab's timing ECO layout: repair buffers out on paths that keep 0.10 ns of setup slack, every buffer ahead of an SRAM pin kept, only the changed nets routed again (sizing down is written but off, `recover_size_down`) |
| `make ab-reclose` | the timing ECO once more, on the area recovery's routed database (`ECOFIX_STAGE="recover reclose"`), since the recovery's route changes the coupling of nets beside those it routes again; revision ab's signed stage from commit 65841b7 |
| `make route-guards-bad` | the timing ECO's and the recovery's route guards (nets without wires, antenna violations), each seen to stop on a bad copy of ab's signed layout; a step of `make ab-signoff` |
| `make ab-rtl`, `make ab-eco`, `make ab-views` and the other `ab-` stages | revision ab: the patched RTL in `build/ab/rtl`, and the flow and views on it in `build/nusakan_xip_ab`, inside the base's outline with the frozen pins |
| `make check-clock-plan`, `make check-clock-plan-bad` | the clock plan measured on the extracted layout (latency and spread per group, SRAM lead, clk_cfg alignment, clock-pin slew), and its failure on a broken tree |
| `make check-grid-frozen`, `make check-grid-frozen-bad` | revision ab's TopMetal1 straps and feed points against the base's, and its failure on a moved strap |
| `make views`, `make ab-views` | the hand-off views of each revision from its signed stage: GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners (one OpenROAD session a corner), netlist and SDC per mode, in `build/nusakan_xip/views` and `build/nusakan_xip_ab/views` |
| `scripts/fit_layer_rc.py ROUTED.def EXTRACTED.spef` | fits wire resistance and capacitance per layer to an extracted layout (the `layer_rc` values of the flow's setup come from r09) |
| `make frozen-pins` | rewrites the pin file `flow/nusakan_xip/pins.txt` from a routed layout (it holds the pins of the freeze run r06) |
| `make check-layout`, `make check-topmetal2` and their `-bad` cases | utilization, densities and routing layers of the routed database, and TopMetal2 (with TM2.bR) in the GDS |
| `make bench` | the testbench runs under `signoff` |
| `make bench-digits` | the testbench built at `GHASH_DIGIT` = 8 and 16 (a copy of the RTL with the default changed, since the sign-off bench overrides no parameter), with the runs of `tb/runs_digits.txt` and `+ghash_digit`, one PASS or FAIL line a run |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/nusakan_xip/` |
| `make model`, `make model-ab`, `make model-ab-bad` | the Murphi protocol models of the base and of revision ab's two regions, and the ab models' failure on a copy whose hit check ignores the region (needs the Debian package rumur; not run in CI) |
| `make reset-x`, `make reset-x-bad` | the four-state reset check, and its failure on a design with a missing reset |
| `make check-scan`, `make check-scan-bad` | the scan shift simulation through every chain of the signed stage, and its failure on a database with crossed chains |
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
