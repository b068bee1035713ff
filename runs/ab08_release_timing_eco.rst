===================================================
ab08: release build of revision ab, with timing ECO
===================================================

Revision ab built for release 1.1 beside the base (run r14): a clean checkout of commit
77ce628 made at the start of a session, with ``build/`` linked to a new, empty folder,
and ``make eco`` and ``make ab-eco`` started side by side (four threads a stage, eight for
detailed routing). Stage times::

    synth 98 s, floorplan 17 s, pdn 6 s, place 540 s, cts 502 s, route 3411 s,
    final 95 s, eco 3933 s, ecofix 1455 s

The flow repeats: ab08's final stage database is byte for byte run ab07's (commit 5d682a6,
built in a folder of its own), and its ECO stage's database is byte for byte run ab07e's
(md5 of ``final.odb`` and ``eco.odb`` compared). The ECO round therefore left ab07e's miss
on the flow's extraction::

    slow: wns -0.075 ns, tns -0.08 ns, hold wns 0.142 ns, hold tns 0.00 ns
    fast: wns 2.211 ns, tns 0.00 ns, hold wns 0.009 ns, hold tns 0.00 ns

(ab07e at the sign-off: -0.020 ns, one endpoint, ``fetch_htrans[1]`` into ``A_MEN`` of
line way 3.)

Timing ECO
==========

Cause, read on ab07e's layout: the worst path ran from the fetch port through
``u_line_cache._5026_`` (x = 804 um, y = 450 um) and three buffers at the column's edge
into ``wire29533``, a buffer of the ECO round's repair that stood in channel C3 at
x = 409 um, and from there back east to ``wire28629`` (815, 658), the enable gate
``u_line_cache._5037_`` and ``A_MEN`` of line way 3. ``wire29533``'s driver and all three
of its loads stand east of the macro column, but the round's legalization put the new cell
into the nearest channel fence, because the repair had placed it a little west of the
column's edge (``adopt_fenced_cells``), and the fence's east end was full. A sizing pass on
the extraction alone (a probe, not kept) reached -0.030 ns on the flow's extraction.

The new stage ``ecofix`` (``flow/lib/ecofix.tcl``, revision ab's signed stage; specification,
section *Parasitics*) works on the ECO round's routed database and routes only the nets of
the cells it changes. Its log::

    input: wns -0.090 ns, tns -0.115 ns, fast hold wns 0.019 ns
    unfenced wire29533 (sg13g2_buf_8) from C3 at 409.0 506.5 to 953.7 512.3
    wire29533 at 955.2 517.9
    unfence: nets routed again: 2
    after unfencing: wns -0.008 ns, tns -0.014 ns, fast hold wns 0.019 ns
    sized wire29548 sg13g2_buf_8 to sg13g2_buf_16: wns -0.006 ns, tns -0.006 ns
    sized fanout13196 sg13g2_buf_1 to sg13g2_buf_2: wns 0.008 ns, tns 0.000 ns
    sized wire28464 sg13g2_buf_2 to sg13g2_buf_4: wns 0.013 ns, tns 0.000 ns
    sized fanout13347 sg13g2_buf_2 to sg13g2_buf_4: wns 0.034 ns, tns 0.000 ns
    sized input82 sg13g2_buf_4 to sg13g2_buf_8: wns 0.040 ns, tns 0.000 ns
    size: nets routed again: 10
    after sizing: wns 0.048 ns, tns 0.000 ns, fast hold wns 0.019 ns
    ECO fix cells changed: 6

The stage's input reads -0.090 ns where the ECO stage's own report read -0.075 ns on the
same extraction files; the difference was not looked into. Both detailed routes ended with 0 violations and
``check_antennas`` with none.

A first try of the stage (commit a733924, on a copy of ab07e's ECO stage) extracted in its
own session between the moves, and ``extract_parasitics`` drops the router's patches from
the database in memory: the sign-off's routing check then found 9,384 min-area and notch
markers on Metal2 to Metal4. The stage now writes each phase's layout and extracts it in a
session of its own (commit 8328106), and ab08's routing check passes.

.. image:: pictures/ab08_route.png

Sign-off
========

The checkout was moved to commit 8328106 before the ECO fix stage (commits a733924 and
8328106 add the stage and make it ab's signed stage; ``make ab-ecofix`` redid no earlier
stage, since no input of theirs changed), then to 942fe15 (ab's views from this stage) and
5283782 (the recorded figures). ``signoff run signoff/nusakan_xip_ab.toml -D stage=ecofix
--record --only placement,routing,power,slack,constrained,exceptions,size,electrical,clocks,rebuilt``::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=7.9357e+05 wire_length_um=3.3509e+06 power_mw=29.017
             period_ns=7.5 setup_slack_ns=0.12779 hold_slack_ns=0.041309 timed_endpoints=24650

.. list-table::
   :header-rows: 1

   * - figure
     - ab07e (ECO stage, partial sign-off)
     - ab08 (timing ECO stage)
   * - setup slack, func, slow corner
     - -0.020 ns, 1 endpoint, ``fetch_htrans[1]`` into ``A_MEN`` of line way 3
     - +0.128 ns, ``fetch_haddr[6]`` into ``A_ADDR[3]`` of line way 1
   * - hold slack, fast corner
     - +0.041 ns
     - +0.041 ns, ``u_sequencer.beat_register[40]`` into ``A_DIN[40]`` of line way 0
   * - worst slew (slow), limit 0.595 ns
     - 0 pins over
     - 0 pins over; 0.415 ns at ``A_DIN[49]`` of the line tags
   * - cell area, wire length, power
     - 793,526 um2, 29.02 mW
     - 793,570 um2, 3,350,890 um, 29.02 mW

Release run
===========

``make ab-signoff SIGNOFF_ARGS="--release -j 7"`` on commit 5283782, side by side with the
base's (run r14)::

    PASS  slack        42 of 42 items passed, 408 s
    PASS  frozen       3 of 3 items passed, 477 s
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  lvs          11 of 11 items passed, 1192 s
    PASS  mutants      2 of 2 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  rtl          7 of 7 items passed, 1300 s
    SIGNOFF PASS nusakan_xip_ab: 32 passed; not applicable: levels, faults
    SIGNOFF REPORTS PASS: 14 reports from a SIGNOFF PASS run
    PASS straps_VDD: 21 TopMetal1 shapes against 21, 0 missing, 0 added
    PASS straps_VSS: 22 TopMetal1 shapes against 22, 0 missing, 0 added
    PASS sources_VDD: 189 feed points against 189, 0 missing, 0 added
    PASS sources_VSS: 176 feed points against 176, 0 missing, 0 added
    GRID FROZEN PASS
    PASS core_spread: clk_core registers 2.742 to 3.282 ns, spread 0.541 ns
    PASS cfg_alignment: clk_cfg mean 2.971 ns against clk_core 2.992 ns, offset -0.020 ns
    FAIL tree_slew: worst slew 0.151 ns on 10310 clock pins, at clock_delay27388/A, limit 0.15 ns
    PASS column: 0 of 2455 clock nets cross the macro column
    CLOCK PLAN FAIL 1
    FAIL utilization: 59.0% (793570 um2 of cells over 1345649 um2), limit 58.0%
    FAIL density_east: 68.3% of 1017322 um2 of rows, limit 64.0%
    LAYOUT FAIL 2
    TOPMETAL2 PASS
    MAKE AB-SIGNOFF FAIL 2: base-eco PASS, ab-ecofix PASS, ab-views PASS, signoff PASS,
      ab-views-reports PASS, check-grid-frozen PASS, check-clock-plan FAIL,
      check-layout FAIL, check-topmetal2 PASS

Revision ab is signed off by the sign-off command under the release bars: setup +0.128 ns,
hold +0.041 ns, no slew, capacitance or fanout miss, clock-pin slew 77.5 ps at the typical
corner, static IR drop 0.085% (1.02 mV) at 29.02 mW, DRC and LVS clean, the frozen pins,
pin order and outline against r14, the bench with the ab tests (16 of 16), gatesim on the
synthesized and signed netlists (24 of 24), coverage 98.9% of lines and 98.1% of branches,
27 of 30 and 19 of 20 mutants. The timing and IR drop reports of this run are in
``views/reports/`` (``nusakan_xip_ab_*``).

Two of the project's planning checks still miss, each with its row in
``signoff/pending``: the clock plan's tree slew (0.151 ns at the head of the delay chain
ahead of an east-region clock gate, whose ``sg13g2_buf_8`` driver drives seven such chains
over 470 um; ab07e read 0.152 ns there) and the layout's utilization (59.0% and 68.3%,
as in ab07e).

Still open
==========

- The two guards of the timing ECO stage (nets left without wires after its detailed
  route, and antenna violations) stop the stage with an error; neither has been seen to
  fire on a bad input yet.
- The clock plan's tree slew and the utilization of the outline (rows in
  ``signoff/pending``); the timing ECO touches neither.
- ``adopt_fenced_cells`` still puts a new cell west of the column's edge into the nearest
  fence whatever its nets; the timing ECO repairs it only on paths under its margin. A rule
  in the shared flow would rebuild the base as well.
