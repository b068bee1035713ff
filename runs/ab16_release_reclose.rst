=====================================================
ab16: release build of revision ab, reclose stage
=====================================================

Revision ab built for release 1.2 beside the base (run r15): a clean checkout of the
release commit 53dcab9 made at the start of a session, with ``build/`` linked to a new,
empty folder, and ``make ab-signoff SIGNOFF_ARGS="--release -j 7"`` started side by side
with ``make signoff SIGNOFF_ARGS="--release -j 7"`` (four threads a stage, eight for
detailed routing). The checkout did not move during the build. The target built ab's
stages from synthesis to its signed stage ``reclose`` (the timing ECO once more after the
area recovery), ab's views, and then took the base's ECO stage under the lock that both
targets share, which the base's target had built by then. Stage times::

    synth 105 s, floorplan 19 s, pdn 4 s, place 533 s, cts 433 s, route 3563 s,
    final 98 s, eco 4791 s, ecofix 2847 s, recover 4143 s, reclose 948 s

The build repeats run ab15, the development build whose views and recorded figures the
release commit holds: the synthesized netlist and the databases of the routing, ECO round,
timing ECO, recovery and reclose stages are byte for byte ab15's (md5 of ``synth.v``,
``route.odb``, ``eco.odb``, ``ecofix.odb``, ``recover.odb`` and ``reclose.odb`` compared
against ab15's build folder), and the LEF and Liberty views built from the reclose stage
equal the committed ones. The signed GDS differs from ab15's only in the dates that the
writer puts in the library and structure headers: read record by record, the two files
have 5,579,638 records each, and the only records that differ are the one ``BGNLIB`` and
255 ``BGNSTR`` records, which hold those dates. The flow's figures on its extraction are
therefore ab15's (run record ab15): the recovery took 2,976 buffers out (769,649 to
730,962 um2), and the reclose stage ended at +0.071 ns.

Release run
===========

``make ab-signoff SIGNOFF_ARGS="--release -j 7"`` on commit 53dcab9; the locked copy was
beside the checkout for this run (run r15's record tells why the base's target ran
twice). The target ended 5 h 21 min after it started::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  frozen       3 of 3 items passed, 195 s
    PASS  bench        16 of 16 items passed, 389 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  lvs          11 of 11 items passed, 673 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    PASS straps_VDD: 21 TopMetal1 shapes against 21, 0 missing, 0 added
    PASS straps_VSS: 22 TopMetal1 shapes against 22, 0 missing, 0 added
    PASS sources_VDD: 189 feed points against 189, 0 missing, 0 added
    PASS sources_VSS: 176 feed points against 176, 0 missing, 0 added
    GRID FROZEN PASS
    FAIL settings: no ab RTL: run make ab-rtl
    CLOCK PLAN FAIL 1                  (the same at each of the three corners)
    FAIL settings: no ab RTL: run make ab-rtl
    LAYOUT FAIL 1
    TOPMETAL2 PASS
    MAKE AB-SIGNOFF FAIL 2: ab-reclose PASS, ab-views PASS, base-eco PASS, signoff PASS,
      ab-views-reports PASS, check-grid-frozen PASS, check-clock-plan FAIL,
      check-layout FAIL, check-topmetal2 PASS, route-guards-bad PASS

Revision ab is signed off by the sign-off command under the release bars: setup
+0.071103 ns (``u_config.g_region1[12].value[7]`` into
``u_sequencer.g_view[1].tag_burst_address[25]``, as in ab15), hold +0.027885 ns, no slew,
capacitance or fanout miss (worst slew ``A_WEN`` of tag way 1, 0.514 ns against 0.595 ns),
clock-pin slew 96.74 ps at the typical corner, static IR drop 0.082% (0.989 mV, VSS;
VDD 0.075%) at 27.74 mW, DRC and LVS clean, the frozen pins, pin order and outline against
the base, the bench with the ab tests (16 of 16), gatesim on the synthesized and signed
netlists (24 of 24), coverage 98.94% of lines and 98.12% of branches, 27 of 30 and 19 of
20 mutants, and the recorded figures of ``runs/signoff.csv`` (17 of 17 compared). The
timing and IR drop reports of this run are in ``views/reports/`` (``nusakan_xip_ab_*``).

The two failed steps
====================

``check-clock-plan`` and ``check-layout`` stopped on ab's settings
(``flow/nusakan_xip_ab/setup.tcl`` refuses an empty RTL list) before they read the layout.
The target passed them ab's RTL list as make expanded it, and make expands a recipe, with
its variables, before the recipe's first line runs: in an empty build folder that was
before the step ``ab-reclose`` had made ``build/ab/rtl``, so the list was empty. In
release 1.1 the build had made the RTL before the target ran, and the fault did not show.
Run alone on the same checkout and build, with the RTL list named as the target means to,
both checks pass (their report lines, the four channel density lines condensed to one)::

    PASS core_spread: clk_core registers 2.733 to 3.189 ns, spread 0.456 ns
    PASS cfg_spread: clk_cfg registers 2.866 to 3.065 ns, spread 0.199 ns
    PASS cfg_alignment: clk_cfg mean 2.988 ns against clk_core 2.990 ns, offset -0.002 ns
    PASS tree_slew: worst slew 0.125 ns on 9831 clock pins, at u_tag_cache.state_capture[9]$_DFF_P_/CLK
    PASS column: 0 of 2384 clock nets cross the macro column
    CLOCK PLAN PASS                    (slow, typical and fast corners)
    PASS utilization: 54.3% (730991 um2 of cells over 1345649 um2)
    PASS density_east: 63.1% of 1017322 um2 of rows
    PASS density_C1 to C4: 20.8%, 22.8%, 58.7%, 20.2%
    PASS signal_routing: 43515 of 43515 connected nets have routed wires
    LAYOUT PASS

Commit d716790, after the release, makes the shell read the list when each check step
starts. Its check step, run on a checkout of that commit against this build, passed with
the RTL in place and failed with ``FAIL settings: no ab RTL`` without it. ``make
ab-signoff`` with the fix has not been run as one target from an empty build folder; that
release run is the row ``make-ab-signoff-release`` of ``signoff/pending``.

Pictures
========

The layout picture is ab15's (``pictures/ab15_reclose.png``), since the signed database is
byte for byte the same. The clock picture (``pictures/ab16_clock.png``) was drawn by
``scripts/save_clock_picture.tcl`` from this build's signed database: the wires of both
clock trees over the macros, every other signal net hidden. The script's count ``clock
nets: 0`` counts only the nets it marks itself; the tree builder has already given the
tree's nets the clock type (2,384 nets of that type in the signed database, the count that
the clock plan check reads), so the picture shows them. Run ab14's record took that count
to mean that the picture would show no clock net, and made none.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - ab08 (release 1.1)
     - ab15 (development build)
     - ab16 (release 1.2)
   * - signed stage
     - timing ECO
     - timing ECO after the recovery
     - timing ECO after the recovery, byte for byte ab15's
   * - setup at the sign-off
     - +0.128 ns
     - +0.071 ns
     - +0.071 ns
   * - hold at the sign-off
     - +0.041 ns
     - +0.028 ns
     - +0.028 ns
   * - cell area
     - 793,570 um2
     - 730,991 um2
     - 730,991 um2
   * - utilization, east region
     - 59.0%, 68.3% (fail)
     - 54.3%, 63.1%
     - 54.3%, 63.1% (run alone)
   * - clock plan tree slew (0.15 ns)
     - 0.151 ns (fail)
     - 0.125 ns
     - 0.125 ns (run alone)
   * - power, workload, typical corner
     - 29.02 mW
     - 27.74 mW
     - 27.74 mW
   * - sign-off run
     - release, SIGNOFF PASS, 32 passed
     - ordinary, SIGNOFF PASS, 30 passed
     - release, SIGNOFF PASS, 32 passed
   * - ``make ab-signoff``
     - FAIL 2 (clock plan, layout)
     - not run as one target
     - FAIL 2 (the target's RTL list; both checks pass run alone)

Area by unit is the specification's table for ab15 (section *Area by unit*), which holds
for this build since its netlists are the same.

What is not closed
==================

* ``make ab-signoff`` did not end ``MAKE AB-SIGNOFF PASS`` (above); its release run with
  the fix is open.
* Four mutants survive, two of the base's draw and two of ab's own (rows
  ``mutant-c2-clock-edge``, ``mutant-slot-valid-reset``, ``mutant-ab-setup-key`` and
  ``mutant-ab-sweep-hold`` of ``signoff/pending``). The testbench is held in the lock, so
  the tests that would catch them are written there as rows.
* The leaf buffer rule of the tree stage reads most ``clk_core`` leaves on a timing graph
  that still holds the replaced ``sg13g2_buf_8`` arcs (README, section *Revision ab*;
  specification, section *Parasitics*); the timing ECO sizes the tree buffers that it
  leaves over 0.135 ns. The fix is not in the flow.
