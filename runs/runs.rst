====
Runs
====

One row for each run of the flow that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.22 ns uncertainty in the func mode, and hold is
from the same run. Clocks are ideal before the clock tree, and timing is from extracted
parasitics once a run is routed. Utilization is standard-cell area over the core area
less the macro footprints, from the flow's own report. Overflow is in gcells at global
routing, and DRC counts the detailed router's violations and, for r05, the sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells after synthesis
     - utilization
     - record
   * - r01
     - 48f9ba7
     - global and detailed placement
     - -2.178
     - -71.12
     - -0.507
     - not routed
     - not routed
     - 28,285
     - 59.1%
     - :doc:`r01_place_trial`
   * - r02
     - 9e7cb51
     - global and detailed placement
     - -0.425
     - -1.48
     - -0.515
     - not routed
     - not routed
     - 28,409
     - 59.4%
     - :doc:`r02_place_fetch_and_aes`
   * - r03
     - see record
     - global and detailed placement
     - -0.044
     - -0.131
     - -0.492
     - not routed
     - not routed
     - 28,506
     - 52.0%
     - :doc:`r03_place_outline_and_repair`
   * - r04
     - not committed
     - detailed routing, stopped
     - not extracted
     - not extracted
     - not extracted
     - 27,474
     - 57,033 after three passes
     - 28,362
     - 59.4% at placement
     - :doc:`r04_route_trial`
   * - r05
     - 643bb1a
     - routed, filled, GDS, full sign-off
     - -3.026
     - -103.8
     - -1.000 (slow), -0.545 (fast)
     - 75
     - 0 from the router; sign-off drc in the record
     - 28,506
     - 57.3% on the trial outline
     - :doc:`r05_route_base`
   * - r06
     - 0c32673
     - routed, filled, GDS, sign-off of layout and timing only
     - -1.223
     - -46.02
     - -0.561 (slow), -0.379 (fast)
     - 4
     - 0 from the router; sign-off drc not run
     - 28,506
     - 51.5%
     - :doc:`r06_route_frozen`
   * - r07
     - 45720e4
     - clock tree; stopped at global routing
     - -0.010 (placement estimate, after the tree)
     - -0.01
     - 0.195 (slow), 0.050 (fast)
     - 251
     - not routed
     - 28,506
     - 47.1% placed
     - :doc:`r07_clock_tree`
   * - r08
     - 10623f6
     - routed, filled, GDS, full sign-off (not recorded)
     - -1.238
     - -16.02
     - -0.052 (slow), passes (fast)
     - 5
     - 0 from the router; 260 NW.b1 in the sign-off
     - 28,506
     - 51.7%
     - :doc:`r08_clock_closed`
   * - r09
     - 4a8d222
     - routed, filled, GDS, full sign-off (recorded); two ECO rounds stopped in routing
     - -1.111
     - -16.92
     - passes
     - 0
     - 0 from the router; clean in the sign-off
     - 28,506
     - 53.6%
     - :doc:`r09_eco_closure`
   * - ab01
     - 4a8d222
     - revision ab routed, filled, GDS, full sign-off (recorded); ECO round stopped
     - -0.524 (flow's extraction)
     - -5.61
     - 0.064 (slow), -0.031 (fast), flow's extraction
     - 0
     - 0 from the router
     - 30,924
     - 61.7%
     - :doc:`ab01_route`
   * - r10
     - e430bdf to 89369c9
     - the ECO round and the route stage tried on r09's layout and tree (x1 to x4), not
       signed off
     - x3: +0.078 before routing and -4.178 routed; x4: +0.019 on global routes
     - see record
     - see record
     - x2: 0
     - x2: 14 to 28 shorts; x3: 0
     - 28,506
     - 53.4% (x3)
     - :doc:`r10_eco_experiments`
   * - r11
     - cc2b887, ECO stage 89369c9
     - release build of the base from an empty folder: routed, ECO round, GDS, views,
       release sign-off
     - +0.027 (sign-off)
     - 0.00
     - +0.036 (sign-off)
     - 0
     - 0 from the router; clean in the sign-off
     - 28,498
     - 53.8%
     - :doc:`r11_release_base`
   * - ab02
     - cc2b887, ECO stage 89369c9
     - release build of revision ab: routed, ECO round, GDS, views, release sign-off
     - -0.374 (sign-off)
     - -2.904
     - +0.058 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - 62.1%
     - :doc:`ab02_release`
   * - r12
     - 70e6324 (ECO stage; earlier stages are r11's)
     - the ECO round again on r11's final stage, with clock-driver sizing and a second
       slew repair: routed, GDS, views, sign-off
     - +0.072 (sign-off)
     - 0.00
     - +0.035 (sign-off)
     - 0
     - 0 from the router; clean in the sign-off
     - 28,498
     - 53.9%
     - :doc:`r12_eco_clock_slew`
   * - r13
     - 7fe3d9e (clean checkout, empty build folder); sign-off on fb54015
     - the whole flow with the clock trees laid out from the floorplan and shared tie
       cells: routed, ECO round, GDS, views, sign-off
     - +0.055 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 from the router
     - 28,498
     - 51.5%
     - :doc:`r13_clock_tree_floorplan`
   * - ab03
     - 70e6324 without the ab edit file (ECO stage; earlier stages are ab02's)
     - revision ab's ECO round with the rebuffer-chain removal and the second slew repair
     - -0.353 (sign-off)
     - see record
     - +0.033 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - see record
     - :doc:`ab04_eco_state_clock`
   * - ab04
     - 70e6324 (ECO stage; earlier stages are ab02's)
     - ab03 with the AES state clock delayed by three buffers: routed, GDS, views, sign-off
     - -0.170 (sign-off)
     - -0.946
     - +0.041 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - see record
     - :doc:`ab04_eco_state_clock`
   * - ab05
     - 486ea08 with an edit file that was not committed (ECO stage; earlier stages are ab02's)
     - ab04 with the SRAM clocks of channels C1 to C3 delayed too: routed, checked for
       slack, electrical and clocks, not kept
     - -0.209 (sign-off)
     - -0.543
     - +0.001 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - see record
     - :doc:`ab04_eco_state_clock`
   * - ab06
     - c45e198 (clean checkout, empty build folder)
     - revision ab's whole flow on the tree laid out from the floorplan, with shared tie
       cells and no AES clock edit: routed, ECO round, partial sign-off, not kept
     - -0.399 (sign-off)
     - -1.662
     - +0.042 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - 59.9%
     - :doc:`ab06_tree_and_ties`
   * - ab07
     - 5d682a6 (worktree, build folder of its own, from synthesis)
     - revision ab with its way merge gates at the channel mouths, select trees, leaf clock
       buffers and gate drive buffers from 20 um: routed, ECO round, partial sign-off
     - -0.188 (sign-off)
     - -0.204
     - +0.029 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - 58.8%
     - :doc:`ab07_way_merge_at_mouths`
   * - ab07e
     - 5d682a6 with the next commit's two ECO files (ECO stage on ab07's final stage)
     - ab07's ECO round again, drawing the early repair's slew buffers on failing paths and
       with a 30% electrical margin: partial sign-off, ab's present flow
     - -0.020 (sign-off)
     - -0.020
     - +0.041 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - 59.0%
     - :doc:`ab07_way_merge_at_mouths`
   * - r14
     - 77ce628 (clean checkout at a session's start, empty build folder); release runs on
       5283782
     - release 1.1 build of the base, side by side with ab08: routed, ECO round, GDS,
       views, release sign-off; byte for byte run r13's layout
     - +0.055 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 from the router
     - 28,498
     - 51.5%
     - :doc:`r14_release_base`
   * - ab08
     - 77ce628 (same checkout and build as r14); timing ECO on 8328106, release runs on
       5283782
     - release 1.1 build of revision ab: routed, ECO round (byte for byte ab07e's), the new
       timing ECO stage, GDS, views, release sign-off
     - +0.128 (sign-off)
     - 0.00
     - +0.041 (sign-off)
     - 0
     - 0 from the router
     - 30,916
     - 59.0%
     - :doc:`ab08_release_timing_eco`
   * - ab09
     - f57078c
     - revision ab with shared registers and the first fence rule: placement and tree
       stage, stopped in detailed routing to free the machine
     - -1.724 (tree stage)
     - -2.69
     - not reached
     - not reached
     - not reached
     - 30,972
     - 52.3% (placed)
     - :doc:`ab10_fence_rule_and_liberty`
   * - ab10
     - 333b75a
     - ab09 with the sign-off's Liberty: routed and extracted (final stage), stopped before
       the ECO round on a fault of the first fence rule
     - -1.805 (final stage)
     - -49.21
     - +0.026 (final stage, fast)
     - 33 (first global route)
     - 0 from the router
     - 30,972
     - 56.7%
     - :doc:`ab10_fence_rule_and_liberty`
   * - ab08r
     - ce9cf35 (the stage; trials on the flow of release 1.1)
     - area recovery trials on ab08's timing ECO layout, in folders of their own
     - -0.148 (sign-off, trial 2)
     - -0.41 (sign-off, trial 2)
     - +0.010 (flow, fast, trial 2)
     - not reported
     - 0 from the router
     - 30,916
     - 54.8% (trial 2)
     - :doc:`ab08r_area_recovery_trial`
   * - ab11
     - 0c6dc5a (timing ECO again on 7e55313)
     - revision ab with shared registers, the corrected fence rule, the sign-off's Liberty
       and the split east gate tap: routed, ECO round, timing ECO; no sign-off run
     - -0.216 (flow, sign-off's Liberty)
     - -0.96
     - +0.016 (flow, fast)
     - 0
     - 0 from the router
     - 30,972
     - 56.8%
     - :doc:`ab11_shared_registers_and_split_tree`
   * - ab11r
     - 925ebe4 (on ab11's databases)
     - area recovery, removal only, on ab11's timing ECO layout; no sign-off run
     - -0.254 (flow, sign-off's Liberty)
     - -0.71
     - +0.011 (flow, fast)
     - not reported
     - 0 from the router
     - 30,972
     - 54.9% (east region 63.4%)
     - :doc:`ab11r_recovery_and_relocation`
   * - ab11m
     - trial script on 925ebe4 (on ab11's databases; not in the flow)
     - path cells moved to their nets' best point after the timing ECO's sizing
     - -0.290 (flow, sign-off's Liberty)
     - -1.81
     - +0.016 (flow, fast)
     - not reported
     - 0 from the router
     - 30,972
     - 56.8%
     - :doc:`ab11r_recovery_and_relocation`
   * - ab12
     - 925ebe4 with the repeaters' fence rule (now in 0ae4d85)
     - revision ab from placement, to the ECO round; stopped
     - -0.829 (flow, ECO round)
     - -4.56
     - +0.005 (flow, fast)
     - 0
     - 0 from the router
     - 30,972
     - 57.3% (ECO round)
     - :doc:`ab12_repeater_fence_rule`
   * - ab13
     - 0ae4d85 (recovery of 925ebe4)
     - revision ab from synthesis with the SRAM lead at placement, to the area recovery;
       sign-off's placement, electrical, slack, routing and power checks only
     - -0.083 (sign-off, recovery stage)
     - -0.26
     - +0.017 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 55.1% (east region 64.0%)
     - :doc:`ab13_sram_lead_at_placement`
   * - ab14a
     - ab13's ECO round, timing ECO with one clock advance, then the recovery
     - the timing ECO's electrical and clock moves on ab13's ECO round; sign-off's
       placement, electrical, slack, routing and power checks only
     - -0.013 (sign-off, recovery stage)
     - -0.01
     - +0.017 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 55.0% (east region 63.9%)
     - :doc:`ab14_timing_eco_moves`
   * - ab14
     - ccdf1b0, on ab13's ECO round
     - as ab14a, with the clock advance again after the sizing; sign-off's placement,
       electrical, slack, routing and power checks only
     - -0.041 (sign-off, recovery stage)
     - -0.04
     - +0.016 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 55.0% (east region 63.9%)
     - :doc:`ab14_timing_eco_moves`
   * - ab14r
     - ccdf1b0's timing ECO on ab14's recovery (a trial of the reclose stage)
     - the timing ECO once more after the area recovery; sign-off's placement,
       electrical, slack, routing and power checks only
     - +0.051 (sign-off, timing ECO after the recovery)
     - 0
     - +0.010 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 55.0% (east region 63.9%)
     - :doc:`ab14_timing_eco_moves`
   * - ab15
     - 3838642 (b3def11 with dummy loads fenced by their input net)
     - the timing ECO once more after the area recovery, built by make from the floorplan;
       full sign-off with ``--record``, SIGNOFF PASS (not a release run)
     - +0.071 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 54.3% (east region 63.1%)
     - :doc:`ab15_dummy_loads_and_reclose`
   * - r15
     - 53dcab9 (clean checkout at a session's start, empty build folder; the release
       commit, not moved)
     - release 1.2 build of the base, side by side with ab16: routed, ECO round, GDS,
       views, release sign-off; byte for byte run r13's layout
     - +0.055 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 from the router
     - 28,498
     - 51.5%
     - :doc:`r15_release_base`
   * - ab16
     - 53dcab9 (same checkout and build as r15; the release commit, not moved)
     - release 1.2 build of revision ab from synthesis to the reclose stage, views, release
       sign-off SIGNOFF PASS; byte for byte ab15's layout; ``make ab-signoff`` FAIL 2 on
       the target's RTL list (both checks pass run alone)
     - +0.071 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0 from the router
     - 30,973
     - 54.3% (east region 63.1%)
     - :doc:`ab16_release_reclose`
   * - r16
     - 72aade5
     - base from synthesis to the ECO round, first layout of the prefetch and miss fixes;
       no sign-off run
     - -0.463 (flow, ECO round)
     - -3.65
     - +0.036 (flow)
     - 0
     - 0 from the router
     - not kept
     - 51.9%
     - :doc:`r16_prefetch_fix_probe_start`
   * - r17
     - 678566f
     - base from synthesis to the final stage, ECO round running at the landing; no
       sign-off run
     - -0.913 (flow, final stage); -0.093 after the ECO round's repair step
     - -21.15
     - +0.007 (flow, final stage)
     - 0
     - 0 from the router
     - 28,555
     - 51.8%
     - :doc:`r17_probe_request_layout`
   * - r18
     - cf6b031
     - base of 678566f (r17's stages) through the ECO round and the timing ECO, signed
       stage ``ecofix``; SIGNOFF PASS and every step of ``make signoff``
     - +0.018 (sign-off); ECO round -0.294 (flow)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 from the router
     - 28,547
     - 52.2%
     - :doc:`r18_base_timing_eco`
   * - ab17
     - 399c880
     - revision ab of 678566f from synthesis to the reclose stage; misses setup on the
       fetch inputs into the line ways' ``A_MEN``; no sign-off run
     - -0.166 (reclose); -0.139 (ecofix)
     - -0.37
     - +0.025
     - 0
     - 0 from the router
     - 30,991
     - 54.8% (east region 63.0%)
     - :doc:`ab17_current_rtl_reclose`
   * - ab18
     - c025c60
     - revision ab of 959c64e from synthesis to the timing ECO, placement with the SRAM
       clock lead as the sign-off reads it; stopped in the area recovery; misses setup on
       ``fetch_hsel`` into the line ways' ``A_MEN``; no sign-off run
     - -0.439 (ecofix); -0.690 (eco)
     - -2.70
     - +0.035
     - 0
     - 0 from the router
     - 30,978
     - 57.1% (east region 65.7%)
     - :doc:`ab18_current_rtl_ecofix`
   * - r19
     - 4ab01e6
     - base from an empty build folder to the timing ECO, release bars; byte for byte r18
     - +0.018 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 from the router
     - 28,547
     - 52.2%
     - :doc:`r19_base_release_bars`
   * - ab19
     - 4ab01e6
     - revision ab of main's RTL, transfer start at the mouths, to the reclose stage;
       SIGNOFF PASS and every step of ``make ab-signoff``
     - +0.051 (sign-off); ECO round -0.100 (flow)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0 from the router
     - 30,970
     - 54.2%
     - :doc:`ab19_transfer_start_at_mouths`
   * - r20
     - b9dd6ef
     - base from an empty build folder to the timing ECO, release bars; byte for byte r18
     - +0.018 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 from the router
     - 28,547
     - 52.2%
     - :doc:`r20_base_release_run_main`
   * - ab20
     - b9dd6ef
     - revision ab from an empty build folder to the reclose stage, release bars; SIGNOFF
       PASS and every step of ``make ab-signoff``; views byte for byte ab19's
     - +0.051 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0 from the router
     - 30,970
     - 54.2%
     - :doc:`ab20_ab_release_run_main`
