=======================================================================
r20: base of main at b9dd6ef rebuilt from an empty folder, release bars
=======================================================================

At the start of a session a clean checkout of commit b9dd6ef (main, which holds run r18's
base views and figures and run ab19's ab views and figures) had ``build/`` linked to a
new, empty folder, and ``make signoff SIGNOFF_ARGS="--release -j 7"`` was started (four
threads a stage, eight for detailed routing). Revision ab's ``make ab-signoff
SIGNOFF_ARGS="--release -j 7"`` (run ab20) ran beside it in the same build folder. The
checkout did not move during the run. Stage times::

    synth 71 s, floorplan 15 s, pdn 3 s, place 355 s, cts 422 s, route 2409 s,
    final 99 s, eco 3548 s, ecofix 2559 s

The target ended at 3 h 05 min. The placement database equals runs r18's and r19's (md5
``f2e02c8f5ebc6032b0f61774e0842d90``). The flow's figures repeat r18's at each stage:
-0.913 ns (TNS -21.15 ns) at the final stage, -0.294 ns (TNS -1.60 ns) after the ECO
round, and -0.056 ns on the flow's extraction after the timing ECO, with +0.010 ns of
hold at the fast corner.

Sign-off
========

Excerpt of the target's log::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 390 s
    PASS  bench        16 of 16 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=28547 cell_area_um2=7.0216e+05 power_mw=28.599
      setup_slack_ns=0.017952 hold_slack_ns=0.029989 ...
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults

    MAKE SIGNOFF PASS: ecofix PASS, views PASS, signoff PASS, views-reports PASS,
      check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS,
      check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS,
      reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS,
      check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

The rebuilt LEF and Liberty views are byte for byte the committed ones (r18's), and the
recorded figures of ``runs/signoff.csv`` (r18's) compare equal. The fourteen timing and IR
drop reports that ``views-reports`` wrote are byte for byte the committed ones (r18's).
The sign-off record (``views/reports/nusakan_xip_signoff.txt``) differs from r18's in
three lines: ``release run: True``, the GDS hash (the GDS differs from r18's in its header
dates) and the testbench hash (the testbench has held the ab-only tests ``ab_reset_sweep``
and ``ab_key_select`` since r18; the base's runs do not name them). This run's record
replaced r18's in ``views/reports/``.

The project's checks read as in r18 and r19: clock plan spread 0.320 ns (``clk_core``
registers 2.755 to 3.075 ns at the slow corner), tree slew 0.112 ns on 8,555 clock pins,
0 of 2,048 clock nets over the column, ``clk_cfg`` offset -0.056 ns; layout 52.2% (east
region 58.8%); scan shift through chains of 583 (six), 582 and 191 flip-flops. The mutant
draw's two survivors are those of the pending list (survivors 9 and 15).

This is a run under the release bars on a commit of main, not a release: no release
commit was declared for it.
