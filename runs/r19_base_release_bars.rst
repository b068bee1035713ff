================================================================
r19: base of main rebuilt from an empty folder, release bars
================================================================

At the start of a session a clean checkout of commit 4ab01e6 had ``build/`` linked to a new,
empty folder, and ``make signoff SIGNOFF_ARGS="--release -j 7"`` was started (four threads
a stage, eight for detailed routing). Revision ab's ``make ab-reclose`` (run ab19) ran beside
it in the same build folder. During the run the checkout moved to commit 32026eb, which
changes only the specification and the design review, before the sign-off step started.
Stage times::

    synth 86 s, floorplan 15 s, pdn 4 s, place 376 s, cts 468 s, route 2426 s,
    final 90 s, eco 3975 s, ecofix 2995 s

The target ended at 3 h 20 min. The placement database equals run r18's (md5
``f2e02c8f5ebc6032b0f61774e0842d90``), so commit 4ab01e6's placement script, which adds
steps that only revision ab's setup turns on, leaves the base as r18 signed it. The flow's
figures repeat r18's at each stage: -0.913 ns at the final stage, -0.294 ns (TNS -1.60 ns)
after the ECO round, and -0.056 ns on the flow's extraction after the timing ECO, with
+0.010 ns of hold at the fast corner.

Sign-off
========

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  bench        16 of 16 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 624 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=7.0216e+05 power_mw=28.599 setup_slack_ns=0.017952
      hold_slack_ns=0.029989 synth_cells=28547 ...
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults

    MAKE SIGNOFF PASS: ecofix PASS, views PASS, signoff PASS, views-reports PASS,
      check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS,
      check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS,
      reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS,
      check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

The rebuilt LEF and Liberty views are byte for byte the committed ones (r18's), and the
recorded figures of ``runs/signoff.csv`` (r18's) compare equal. The project's checks read
the same as in r18: clock plan spread 0.320 ns, tree slew 0.112 ns on 8,555 clock pins,
0 of 2,048 clock nets over the column, ``clk_cfg`` offset -0.056 ns; layout 52.2% (east
region 58.8%); scan shift through chains of 583 (six), 582 and 191 flip-flops.

The mutant draw's two survivors are those of the pending list (survivors 9 and 15). The
testbench holds the ab-only tests ``ab_reset_sweep`` and ``ab_key_select``, which the base's
runs do not name, so the base's bench is unchanged from r18.

This is a run under the release bars on a commit of main, not a release: no release commit
was declared for it.
