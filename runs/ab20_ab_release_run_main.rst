=======================================================================
ab20: revision ab of main at b9dd6ef from an empty folder, release bars
=======================================================================

At the start of a session a clean checkout of commit b9dd6ef (main, which holds run ab19's
ab views and recorded figures) had ``build/`` linked to a new, empty folder, and ``make
ab-signoff SIGNOFF_ARGS="--release -j 7"`` was started (four threads a stage, eight for
detailed routing). The base's ``make signoff SIGNOFF_ARGS="--release -j 7"`` (run r20) ran
beside it in the same build folder and built the base's signed stage that ab's frozen
checks read. The checkout did not move during the run. Stage times::

    synth 73 s, floorplan 15 s, pdn 3 s, place 418 s, cts 402 s, route 2753 s,
    final 87 s, eco 3079 s, ecofix 1955 s, recover 3217 s, reclose 1504 s

The target ended at 4 h 16 min. The flow's figures repeat run ab19's at every stage (slow
corner; hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - cts
     - -1.000
     - -1.43
     - +0.050
   * - final
     - -0.559
     - -17.83
     - +0.011
   * - eco
     - -0.100
     - -0.17
     - +0.022
   * - ecofix
     - -0.052
     - -0.05
     - +0.022
   * - recover
     - +0.001
     - 0.00
     - +0.027
   * - reclose
     - +0.052
     - 0.00
     - +0.027

The LEF and the three Liberty views built from the reclose stage are byte for byte the
committed ones (run ab19's), and the sign-off's ``record`` check compared the figures of
``runs/signoff.csv`` that run ab19 recorded: 17 of 17 equal.

Sign-off
========

Excerpt of the target's log::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 253 s
    PASS  slack        42 of 42 items passed, 275 s
    PASS  frozen       3 of 3 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  lvs          11 of 11 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=36 bench_beat_latency_cycles=2 bench_release_latency_cycles=9
      synth_cells=30970 cell_area_um2=7.2967e+05 wire_length_um=3.2569e+06 power_mw=28.097
      setup_slack_ns=0.051133 hold_slack_ns=0.02593 timed_endpoints=23626 ...
    SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults

    MAKE AB-SIGNOFF PASS: ab-reclose PASS, ab-views PASS, base-ecofix PASS, signoff PASS,
      ab-views-reports PASS, check-grid-frozen PASS, check-clock-slew PASS,
      check-clock-plan PASS, check-scan PASS, ab-check-floorplan PASS, check-layout PASS,
      check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS, reset-x-bad PASS,
      ab-check-floorplan-case PASS, check-clock-plan-bad PASS, check-layout-bad PASS,
      check-topmetal2-bad PASS, ab-views-reports-bad PASS, check-grid-frozen-bad PASS,
      route-guards-bad PASS

``ab-views-reports`` wrote the fourteen timing and IR drop reports and the sign-off record
of this run (``SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run``), and they were
copied into ``views/reports/`` in place of release 1.2's, so the committed ab reports now
belong to the committed ab views. The IR drop reports give 28.1 mW of total power.

The project's checks on the reclose stage: clock plan spread 0.361 ns (``clk_core``
registers 2.911 to 3.272 ns at the slow corner), ``clk_cfg`` offset -0.068 ns, tree slew
0.125 ns on 9,843 clock pins, 0 of 2,366 clock nets over the column; routed utilization
54.2% in the layout check's count, east region 62.7%, channels at most 59.3% (C3); the
floorplan check on the placed database 51.9% (limit 56%), east region 59.7% (limit 64%);
scan shift through chains of 651 (seven) and 342 flip-flops. The mutant draw's two
survivors (8 and 16 in ab's draw) are the two mutations of the base's pending rows: the
GHASH C2 clock gate's clock inverted, and the valid flag of line slot 1 without reset.

The clock latencies and pin loads of the integration notes (section *Clocks*) are read
from these views: the means from the model logs (``mean clock arrival at the registers``),
the earliest and latest from the Liberty ``min_clock_tree_path`` and
``max_clock_tree_path`` rise values, and the loads from the clock pins' capacitance.

Picture of the reclose stage (the flow's own picture, scaled to 1,200 pixels with
``scripts/scale_picture.py``):

.. image:: pictures/ab20_reclose.png

This is a run under the release bars on a commit of main, not a release: no release
commit was declared for it.
