===============================
r15: release build of the base
===============================

The base built for release 1.2 beside revision ab (run ab16): a clean checkout of the
release commit 53dcab9 made at the start of a session, with ``build/`` linked to a new,
empty folder, and ``make signoff SIGNOFF_ARGS="--release -j 7"`` started side by side with
``make ab-signoff SIGNOFF_ARGS="--release -j 7"`` (four threads a stage, eight for detailed
routing). The checkout did not move during the build. Stage times::

    synth 93 s, floorplan 17 s, pdn 3 s, place 476 s, cts 398 s, route 3178 s,
    final 92 s, eco 3814 s

The build repeats run r13 exactly: the synthesized netlist and the final and ECO stages'
databases are byte for byte r13's (md5 of ``synth.v``, ``final.odb`` and ``eco.odb``
compared against r13's build folder), as they were in release 1.1's run r14, and the LEF
and Liberty views built from it equal the committed ones. The signed GDS differs from
r13's only in the dates that the writer puts in the library and structure headers (read
record by record: 5,190,053 records each, and only the one ``BGNLIB`` and 256 ``BGNSTR``
records differ). The commits after release 1.1
change the base's stage hashes (the fence rule of run ab15 is read only under revision
ab's ``fence_by_nets``), so this build ran every stage from synthesis. The layout and clock
pictures are r13's (``pictures/r13_route.png`` and ``pictures/r13_clock.png``).

Release runs
============

The first ``make signoff SIGNOFF_ARGS="--release -j 7"`` ended ``MAKE SIGNOFF PASS`` on
all 18 steps, but its sign-off run read the lock as not applicable, since the checkout had
no locked copy beside it (the lock line's note, which names the copy's folder, is
shortened here)::

    N/A   lock         no locked copy, so nothing was compared
    SIGNOFF PASS nusakan_xip: 30 passed; not applicable: lock, frozen, levels, faults

The locked copy was then put beside the checkout (outside it; the checkout and the build
folder were not changed), and the target was run a second time on the same checkout and
build. Its first step found the ECO stage up to date and its views step had nothing to do,
so the second run signs the same layout. This is the release run of the base::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  slack        42 of 42 items passed, 228 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  lvs          11 of 11 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 973 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    MAKE SIGNOFF PASS: eco PASS, views PASS, signoff PASS, views-reports PASS,
      check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS,
      check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS,
      reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS,
      check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

Every figure equals r13's and r14's: setup +0.054856 ns (``func``, slow corner), hold
+0.04941 ns, clock-pin slew 63.7 ps at the typical corner, 0 electrical misses (worst slew
``A_ADDR[5]`` of the line tags, 0.527 ns against 0.595 ns at the slow corner), static IR
drop 0.080% (0.96 mV, VSS) at 28.41 mW, 693,199 um2 of cells, coverage 98.71% of lines
and 97.19% of branches, 28 of 30 and 20 of 20 mutants (the two survivors are the rows
``mutant-c2-clock-edge`` and ``mutant-slot-valid-reset`` of ``signoff/pending``). The clock
plan check reads a spread of 0.359 ns and a tree slew of 0.117 ns at the slow corner and
no clock net over the column, and the layout check 51.5% with 58.0% in the east region.
The timing and IR drop reports of this run are in ``views/reports/``; they equal r14's,
and only ``nusakan_xip_signoff.txt`` (the run's verdict and input hashes) changed.
