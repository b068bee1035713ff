=================================================================
r18: base of 678566f closed by the timing ECO on its ECO round
=================================================================

Run r17's layout of commit 678566f carried on: its synthesis, placement, tree, routing and
final stage are r17's (run record r17), and ``make eco`` then ``make ecofix`` ran on them
in the same build folder (four threads a stage, eight for detailed routing). Stage times::

    eco 3566 s, ecofix 2668 s

ECO round
=========

The round's repair step brought the slow corner to -0.093 ns on global routes, as in r17.
After its full detailed route (0 DRC markers, 0 antenna violations, utilization 52.1%) its
extraction read -0.294 ns at the slow corner (tns -1.60 ns, 10 endpoints) and +0.009 ns
of hold at the fast corner. The misses were two kinds of path:

- ``fetch_haddr[5]`` and ``[6]`` into ``A_ADDR`` of a line way, through a
  ``sg13g2_o21ai_1`` whose output read 0.711 ns of slew and a string of wire buffers
  (``sg13g2_buf_2``) of the round's repair, about 0.24 ns each;
- the hit path from ``u_line_cache.state_capture`` to ``fetch_hrdata``, through a
  ``sg13g2_nand2_2`` that drives 0.215 pF to a far wire buffer (1.05 ns of slew).

No path from ``fetch_htrans`` into an SRAM enable was among the misses (r16's was).

Timing ECO
==========

The base had signed its ECO round until this run. The timing ECO that revision ab signs
(``flow/lib/ecofix.tcl``, specification, section *Parasitics*) fixes both kinds of miss
on the routed database, so the base's signed stage becomes ``ecofix`` (commit cf6b031).
On this layout it:

- advanced the clock of two ``state_capture`` registers by one tree level (gain 0.114 and
  0.127 ns at the slow corner, hold out 0.307 ns), and two more after the sizing; no dummy
  load moved, no tree buffer or SRAM driver was sized for slew;
- took two wire buffers of the repair out of channel fence C3 (``wire7447``,
  ``wire7444``), whose nets lie east of the column;
- sized 32 cells on the failing paths up one step at a time (wns -0.294 to +0.001 ns on
  the estimate), and routed their 50 nets again.

The flow's own extraction after the stage read -0.056 ns (tns -0.07 ns) at the slow
corner on ``fetch_haddr[5]`` into ``A_ADDR[2]`` of line way 0, and +0.010 ns of hold at
the fast corner; the router ended with 0 violations and utilization 52.2%. Sign-off's
extraction reads the stage as passing (below).

Sign-off
========

``make signoff SIGNOFF_ARGS="--record -j 6"`` on commit cf6b031 with the views of the
stage copied into ``views/`` (``make views-lef views-lib``). Its sign-off run ended::

    SIGNOFF PASS nusakan_xip: 30 passed; not applicable: frozen, levels, faults, record
    figures: setup_slack_ns=0.017952 hold_slack_ns=0.029989 cell_area_um2=7.0216e+05
      power_mw=28.599 synth_cells=28547 wire_length_um=3.0978e+06
      bench_line_cycles=36 bench_beat_latency_cycles=2 bench_release_latency_cycles=9

``record`` is not applicable in a run that writes the figures (commit 7e4b172 holds
them). The target passed all 18 of its steps::

    MAKE SIGNOFF PASS: ecofix PASS, views PASS, signoff PASS, views-reports PASS,
      check-clock-slew PASS, check-clock-plan PASS, check-scan PASS, check-floorplan PASS,
      check-layout PASS, check-topmetal2 PASS, reset-x PASS, check-scan-bad PASS,
      reset-x-bad PASS, check-floorplan-case PASS, check-clock-plan-bad PASS,
      check-layout-bad PASS, check-topmetal2-bad PASS, views-reports-bad PASS

The project's checks on the ``ecofix`` stage:

- clock plan: clk_core spread 0.320 ns (0.6), tree slew 0.112 ns on 8,555 clock pins
  (0.15), no clock net over the column, clk_cfg mean 0.056 ns from clk_core's, SRAM leads
  0.749 to 0.900 ns (0.8 +- 0.25);
- layout: utilization 52.2% (702,160 um2 of cells; limit 54%), east region 58.8% of its
  rows (limit 59.0%), 0 shapes on TopMetal2, every connected net routed;
- scan shift through the eight chains of the stage's netlist (lengths 583 x 6, 582 and
  191), four-state reset (23 control bits known for 200 cycles), floorplan and clock slew:
  pass, and each bad case fails as it should.

A second run, ``make signoff SIGNOFF_ARGS="-j 6"`` on commit 7e4b172 with the figures
recorded, compared them and ended::

    SIGNOFF PASS nusakan_xip: 31 passed; not applicable: frozen, levels, faults
    MAKE SIGNOFF PASS: (the same 18 steps)

Its report also reads line coverage 97.7%, branch coverage 96.3%, mutants 93.3% killed
(control mutants 100%), IR drop 0.084%, clock slew 65.8 ps at the clock pins, clk_core
mean arrival 2.848 ns and skew 0.304 ns at the slow corner, and DRC clean in 2567 s. The
timing, IR and sign-off summary reports in ``views/reports`` are this run's (``make
views-reports``).

The picture is the timing ECO stage's layout.

.. image:: pictures/r18_ecofix.png
