===============================
r14: release build of the base
===============================

The base built for release 1.1 beside revision ab (run ab08): a clean checkout of commit
77ce628 made at the start of a session, with ``build/`` linked to a new, empty folder,
``make eco`` on four threads a stage and eight for detailed routing, side by side with
``make ab-eco``. Stage times::

    synth 87 s, floorplan 21 s, pdn 3 s, place 465 s, cts 383 s, route 3165 s,
    final 96 s, eco 3526 s

The build repeats run r13 exactly: the synthesized netlist and the final and ECO stages'
databases are byte for byte r13's (``cmp`` and md5 of ``synth.v``, ``final.odb`` and
``eco.odb``), and the LEF and Liberty views that ``make views-lef views-lib`` built from it
equal the committed ones, so no base view or recorded figure changed. The commits after
r13 change only revision ab's flow, through switches that stay off for the base, and the
base keeps the ECO round as its signed stage (``SIGNOFF_STAGE=eco``). The layout picture
is r13's (``pictures/r13_route.png``).

The checkout was moved to commit 5283782 before the release runs (ab's timing ECO stage,
its views and its recorded figures; no input of any base stage changed, and ``make
signoff`` redid none).

Release run
===========

``make signoff SIGNOFF_ARGS="--release -j 7"`` on commit 5283782, side by side with ab's
(the sign-off run's longest check, drc, took 1,164 s; the project's checks followed)::

    PASS  slack        42 of 42 items passed, 310 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  lvs          11 of 11 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    MAKE SIGNOFF PASS: eco PASS, views PASS, signoff PASS, views-reports PASS,
      check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS,
      check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS,
      reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS,
      check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

Every figure equals r13's: setup +0.0549 ns (``func``, slow corner), hold +0.0494 ns,
clock-pin slew 63.7 ps at the typical corner, 0 electrical misses, static IR drop 0.080%
(0.96 mV) at 28.41 mW, 693,199 um2 of cells, coverage 98.7% of lines and 97.2% of
branches, 28 of 30 and 20 of 20 mutants; the clock plan check reads a spread of 0.359 ns
and a tree slew of 0.117 ns, and the layout check 51.5% with 58.0% in the east region.
The timing and IR drop reports of this run are in ``views/reports/``; they equal r13's,
and only ``nusakan_xip_signoff.txt`` (the run's verdict and input hashes) changed.
